// Reference bus pipeline

module ref_pipeline (
  input  logic         clk,
  input  logic [511:0] ref_in,
  output logic [511:0] ref_out
);

  logic [511:0] stage_west;
  logic [511:0] stage_east;

  // Keep the bus free of any reset so that it runs through a core reset
  always_ff @(posedge clk) begin
    stage_west <= ref_in;
    stage_east <= stage_west;
  end

  assign ref_out = stage_east;

endmodule
