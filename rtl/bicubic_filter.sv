// Bicubic filter

module bicubic_filter (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic [159:0] in_window,
  input  logic [5:0]   in_fx,
  input  logic [5:0]   in_fy,
  output logic         out_valid,
  output logic [9:0]   out_sample
);

  // Catmull-Rom weights in units of 1/256, with the outer taps stored as magnitudes
  function automatic int weight_formula(input int f, input int tap);
    int w0;
    int w2;
    int w3;
    w0 = (-f * f * f + 128 * f * f - 4096 * f + 1024) >>> 11;
    w2 = (-3 * f * f * f + 256 * f * f + 4096 * f + 1024) >>> 11;
    w3 = (f * f * f - 64 * f * f + 1024) >>> 11;
    case (tap)
      0: weight_formula = -w0;
      1: weight_formula = 256 - w0 - w2 - w3;
      2: weight_formula = w2;
      default: weight_formula = -w3;
    endcase
  endfunction

  function automatic logic [8:0] weight_lookup(input logic [5:0] f, input int tap);
    weight_lookup = '0;
    for (int k = 0; k < 64; k++) begin
      if (f == 6'(k)) begin
        weight_lookup = 9'(weight_formula(k, tap));
      end
    end
  endfunction

  logic [4:0]  valid_stage;
  logic [4:0]  stage_enable;
  wire  [4:0]  stage_clk;

  logic [1:0][4:0] wx_outer;
  logic [1:0][8:0] wx_inner;
  logic [1:0][4:0] wy_outer;
  logic [1:0][8:0] wy_inner;

  logic [14:0] product_outer [4][2];
  logic [17:0] product_inner [4][2];
  logic [1:0][4:0] weight_outer;
  logic [1:0][8:0] weight_inner;

  logic signed [19:0] row_sum [4];
  logic signed [11:0] row_value [4];
  logic [1:0][4:0] weight_outer_2;
  logic [1:0][8:0] weight_inner_2;

  logic signed [15:0] vertical_outer [2];
  logic signed [19:0] vertical_inner [2];

  logic signed [20:0] column_sum;
  logic signed [12:0] column_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[3:0], in_valid};
    end
  end

  assign stage_enable = {valid_stage[3:0], in_valid};

  for (genvar s = 0; s < 5; s++) begin : g_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[s]),
      .test_enable(test_enable),
      .gclk(stage_clk[s])
    );
  end

  // Look up the weights
  assign wx_outer[0] = 5'(weight_lookup(in_fx, 0));
  assign wx_inner[0] = weight_lookup(in_fx, 1);
  assign wx_inner[1] = weight_lookup(in_fx, 2);
  assign wx_outer[1] = 5'(weight_lookup(in_fx, 3));
  assign wy_outer[0] = 5'(weight_lookup(in_fy, 0));
  assign wy_inner[0] = weight_lookup(in_fy, 1);
  assign wy_inner[1] = weight_lookup(in_fy, 2);
  assign wy_outer[1] = 5'(weight_lookup(in_fy, 3));

  // Multiply along the rows
  always_ff @(posedge stage_clk[0]) begin
    for (int k = 0; k < 4; k++) begin
      product_outer[k][0] <= wx_outer[0] * in_window[(4 * k) * 10 +: 10];
      product_inner[k][0] <= wx_inner[0] * in_window[(4 * k + 1) * 10 +: 10];
      product_inner[k][1] <= wx_inner[1] * in_window[(4 * k + 2) * 10 +: 10];
      product_outer[k][1] <= wx_outer[1] * in_window[(4 * k + 3) * 10 +: 10];
    end
    weight_outer <= wy_outer;
    weight_inner <= wy_inner;
  end

  // Sum and round each row
  for (genvar k = 0; k < 4; k++) begin : g_row
    assign row_sum[k] = 20'(product_inner[k][0]) + 20'(product_inner[k][1])
                      - 20'(product_outer[k][0]) - 20'(product_outer[k][1]) + 20'sd128;
  end

  always_ff @(posedge stage_clk[1]) begin
    for (int k = 0; k < 4; k++) begin
      row_value[k] <= 12'(row_sum[k] >>> 8);
    end
    weight_outer_2 <= weight_outer;
    weight_inner_2 <= weight_inner;
  end

  // Multiply down the column
  always_ff @(posedge stage_clk[2]) begin
    vertical_outer[0] <= $signed({1'b0, weight_outer_2[0]}) * row_value[0];
    vertical_inner[0] <= $signed({1'b0, weight_inner_2[0]}) * row_value[1];
    vertical_inner[1] <= $signed({1'b0, weight_inner_2[1]}) * row_value[2];
    vertical_outer[1] <= $signed({1'b0, weight_outer_2[1]}) * row_value[3];
  end

  // Sum and round the column
  always_ff @(posedge stage_clk[3]) begin
    column_sum <= 21'(vertical_inner[0]) + 21'(vertical_inner[1])
                - 21'(vertical_outer[0]) - 21'(vertical_outer[1]) + 21'sd128;
  end

  assign column_value = 13'(column_sum >>> 8);

  // Clamp to ten bits
  always_ff @(posedge stage_clk[4]) begin
    if (column_value < 0) begin
      out_sample <= '0;
    end else if (column_value > 13'sd1023) begin
      out_sample <= 10'd1023;
    end else begin
      out_sample <= 10'(column_value);
    end
  end

  assign out_valid = valid_stage[4];

endmodule
