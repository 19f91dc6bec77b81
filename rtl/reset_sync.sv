// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_out
);

  logic sync_meta;
  logic sync_out;

  // Sample the port reset on every edge so that both assertion and release are synchronous
  always_ff @(posedge clk) begin
    sync_meta <= !rst_n_in;
    sync_out <= sync_meta;
  end

  // Bypass in scan mode
  assign rst_out = scan_mode ? !rst_n_in : sync_out;

endmodule
