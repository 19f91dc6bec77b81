// Vectoring CORDIC

module cordic_vectoring #(
  parameter int ITERATIONS = 14,
  parameter int WIDTH = 21,
  parameter int SIDE_WIDTH = 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic signed [WIDTH-1:0] in_p,
  input  logic signed [WIDTH-1:0] in_q,
  input  logic [SIDE_WIDTH-1:0]   in_side,
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic signed [WIDTH-1:0] out_mag,
  output logic signed [21:0]      out_angle,
  output logic [SIDE_WIDTH-1:0]   out_side
);

  localparam int LAST = ITERATIONS;

  // Angle steps in units of 2^-22 turn
  function automatic logic [21:0] angle_step(input int k);
    case (k)
      0: angle_step = 22'd524288;
      1: angle_step = 22'd309505;
      2: angle_step = 22'd163534;
      3: angle_step = 22'd83012;
      4: angle_step = 22'd41667;
      5: angle_step = 22'd20854;
      6: angle_step = 22'd10430;
      7: angle_step = 22'd5215;
      8: angle_step = 22'd2608;
      9: angle_step = 22'd1304;
      10: angle_step = 22'd652;
      11: angle_step = 22'd326;
      12: angle_step = 22'd163;
      13: angle_step = 22'd81;
      14: angle_step = 22'd41;
      15: angle_step = 22'd20;
      default: angle_step = 22'd0;
    endcase
  endfunction

  logic signed [WIDTH-1:0] p_stage [LAST+1];
  logic signed [WIDTH-1:0] q_stage [LAST+1];
  logic signed [21:0]      angle_stage [LAST+1];
  logic [SIDE_WIDTH-1:0]   side_stage [LAST+1];
  logic [LAST:0]           valid_stage;
  wire  [LAST:0]           stage_clk;

  logic                    skid_valid;
  logic signed [WIDTH-1:0] skid_mag;
  logic signed [21:0]      skid_angle;
  logic [SIDE_WIDTH-1:0]   skid_side;
  logic                    skid_clk;
  logic                    skid_load;
  logic                    advance;

  // Stall the whole pipeline while the skid register holds a result
  assign advance = !skid_valid;
  assign in_ready = advance;

  // Advance the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else if (advance) begin
      valid_stage <= {valid_stage[LAST-1:0], in_valid};
    end
  end

  // Fold into the right half plane
  clock_gate u_gate_fold (
    .clk(clk),
    .enable(advance & in_valid),
    .test_enable(test_enable),
    .gclk(stage_clk[0])
  );

  logic signed [WIDTH-1:0] fold_p;
  logic signed [WIDTH-1:0] fold_q;
  logic signed [21:0]      fold_angle;
  logic [SIDE_WIDTH-1:0]   fold_side;

  always_ff @(posedge stage_clk[0]) begin
    if (in_p < 0) begin
      fold_p <= -in_p;
      fold_q <= -in_q;
      fold_angle <= 22'sh200000;
    end else begin
      fold_p <= in_p;
      fold_q <= in_q;
      fold_angle <= '0;
    end
    fold_side <= in_side;
  end

  assign p_stage[0] = fold_p;
  assign q_stage[0] = fold_q;
  assign angle_stage[0] = fold_angle;
  assign side_stage[0] = fold_side;

  // One stage per iteration
  for (genvar k = 0; k < ITERATIONS; k++) begin : g_iteration
    logic signed [WIDTH-1:0] p_shifted;
    logic signed [WIDTH-1:0] q_shifted;

    assign p_shifted = p_stage[k] >>> k;
    assign q_shifted = q_stage[k] >>> k;

    clock_gate u_gate (
      .clk(clk),
      .enable(advance & valid_stage[k]),
      .test_enable(test_enable),
      .gclk(stage_clk[k+1])
    );

    logic signed [WIDTH-1:0] p;
    logic signed [WIDTH-1:0] q;
    logic signed [21:0]      angle;
    logic [SIDE_WIDTH-1:0]   side;

    always_ff @(posedge stage_clk[k+1]) begin
      if (q_stage[k] >= 0) begin
        p <= p_stage[k] + q_shifted;
        q <= q_stage[k] - p_shifted;
        angle <= angle_stage[k] + angle_step(k);
      end else begin
        p <= p_stage[k] - q_shifted;
        q <= q_stage[k] + p_shifted;
        angle <= angle_stage[k] - angle_step(k);
      end
      side <= side_stage[k];
    end

    assign p_stage[k+1] = p;
    assign q_stage[k+1] = q;
    assign angle_stage[k+1] = angle;
    assign side_stage[k+1] = side;
  end

  // Catch the last result when the output is held back
  assign skid_load = advance & valid_stage[LAST] & !out_ready;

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
    skid_mag <= p_stage[LAST];
    skid_angle <= angle_stage[LAST];
    skid_side <= side_stage[LAST];
  end

  // Select the output
  assign out_valid = skid_valid | valid_stage[LAST];
  assign out_mag = skid_valid ? skid_mag : p_stage[LAST];
  assign out_angle = skid_valid ? skid_angle : angle_stage[LAST];
  assign out_side = skid_valid ? skid_side : side_stage[LAST];

endmodule
