// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_out
);

  logic sync_meta;
  logic sync_out;
  logic port_reset;
  logic functional_mode;

  // Sample the port reset on every edge so that both assertion and release are synchronous
  always_ff @(posedge clk) begin
    sync_meta <= !rst_n_in;
    sync_out <= sync_meta;
  end

  // Bypass in scan mode
  // The select is a kit AND-OR cell, because a mux left to synthesis gained a consensus term that
  // lets the raw port reset reach the registers even with scan_mode held at 0.
  assign port_reset = !rst_n_in;
  assign functional_mode = !scan_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(port_reset),
    .B1(functional_mode),
    .B2(sync_out),
    .Y(rst_out)
  );

endmodule
