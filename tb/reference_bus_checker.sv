// Reference bus driver and checker

`timescale 1ns/1ps

module reference_bus_checker (
  input  logic         clk,
  output logic [511:0] ref_in,
  input  logic [511:0] ref_out,
  output int           error_count
);

  logic [63:0]  random_state = 64'h0123456789abcdef;
  logic [511:0] drive = 0;
  logic [511:0] sent [3];
  int           edges = 0;
  int unsigned  compared = 0;

  assign ref_in = drive;

  initial begin
    error_count = 0;
    for (int i = 0; i < 3; i++)
      sent[i] = 0;
  end

  task automatic configure(logic [63:0] seed);
    random_state = seed * 64'hbf58476d1ce4e5b9 + 64'h94d049bb133111eb;
    if (random_state == 0)
      random_state = 64'h1;
  endtask

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // Compare with the word sent two edges earlier
  always @(posedge clk) begin
    sent[2] = sent[1];
    sent[1] = sent[0];
    sent[0] = ref_in;
    edges++;
    if (edges > 2) begin
      compared++;
      if (ref_out !== sent[2]) begin
        error_count++;
        if (error_count <= 10)
          $display("ERROR reference bus at edge %0d: ref_out %h, expected %h", edges, ref_out, sent[2]);
      end
    end
  end

  // Drive a new random word half a cycle after each edge
  always @(negedge clk) begin
    for (int w = 0; w < 8; w++)
      drive[64*w +: 64] = next_random();
  end

endmodule
