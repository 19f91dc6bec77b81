// CORDIC gain correction

module magnitude_scale #(
  parameter int WIDTH = 21,
  parameter int SIDE_WIDTH = 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic signed [WIDTH-1:0] in_mag,
  input  logic [SIDE_WIDTH-1:0]   in_side,
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic signed [WIDTH-1:0] out_r,
  output logic [SIDE_WIDTH-1:0]   out_side
);

  localparam int PRODUCT_WIDTH = WIDTH + 17;

  logic [1:0]                      valid_stage;
  logic                            advance;
  logic                            partial_clk;
  logic                            result_clk;
  logic                            skid_clk;
  logic                            skid_valid;
  logic                            skid_load;

  logic signed [PRODUCT_WIDTH-1:0] mag_wide;
  logic signed [PRODUCT_WIDTH-1:0] partial_high;
  logic signed [PRODUCT_WIDTH-1:0] partial_low;
  logic [SIDE_WIDTH-1:0]           partial_side;
  logic signed [PRODUCT_WIDTH-1:0] product;
  logic signed [WIDTH-1:0]         result_r;
  logic [SIDE_WIDTH-1:0]           result_side;
  logic signed [WIDTH-1:0]         skid_r;
  logic [SIDE_WIDTH-1:0]           skid_side;

  // Stall the whole pipeline while the skid register holds a result
  assign advance = !skid_valid;
  assign in_ready = advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else if (advance) begin
      valid_stage <= {valid_stage[0], in_valid};
    end
  end

  // Form two partial sums of m * 39797 + 2^15, with 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1
  assign mag_wide = PRODUCT_WIDTH'(in_mag);

  clock_gate u_gate_partial (
    .clk(clk),
    .enable(advance & in_valid),
    .test_enable(test_enable),
    .gclk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_high <= (mag_wide <<< 15) + (mag_wide <<< 13) - (mag_wide <<< 10) - (mag_wide <<< 7);
    partial_low <= (mag_wide <<< 2) - (mag_wide <<< 4) + mag_wide + PRODUCT_WIDTH'(32768);
    partial_side <= in_side;
  end

  // Add and round
  assign product = partial_high + partial_low;

  clock_gate u_gate_result (
    .clk(clk),
    .enable(advance & valid_stage[0]),
    .test_enable(test_enable),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_r <= WIDTH'(product >>> 16);
    result_side <= partial_side;
  end

  // Catch the last result when the output is held back
  assign skid_load = advance & valid_stage[1] & !out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end else if (out_ready) begin
      skid_valid <= 1'b0;
    end
  end

  clock_gate u_gate_skid (
    .clk(clk),
    .enable(skid_load),
    .test_enable(test_enable),
    .gclk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_r <= result_r;
    skid_side <= result_side;
  end

  assign out_valid = skid_valid | valid_stage[1];
  assign out_r = skid_valid ? skid_r : result_r;
  assign out_side = skid_valid ? skid_side : result_side;

endmodule
