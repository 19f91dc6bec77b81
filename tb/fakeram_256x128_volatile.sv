// SRAM model with a volatile output, 256 x 128

`timescale 1ns/1ps

module fakeram_256x128 #(
  parameter BITS = 128,
  parameter WORD_DEPTH = 256,
  parameter ADDR_WIDTH = 8,
  parameter corrupt_mem_on_X_p = 1
) (
  output reg  [BITS-1:0]       rd_out,
  input  wire [ADDR_WIDTH-1:0] addr_in,
  input  wire                  we_in,
  input  wire [BITS-1:0]       wd_in,
  input  wire                  clk,
  input  wire                  ce_in
);

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer j;
  real    period_ns = 0.889;
  longint clock_edges = 0;

  function automatic logic [BITS-1:0] random_word();
    logic [BITS-1:0] word;
    for (int i = 0; i < BITS; i += 32)
      word[i +: 32] = $urandom;
    return word;
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    rd_out = random_word();
  end

  // Write the word and return the old one
  // The simulator has two states, so a random word stands for X.
  always @(posedge clk) begin
    if (ce_in) begin
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (j = 0; j < WORD_DEPTH; j = j + 1)
          mem[j] <= {BITS{1'bx}};
      end
      else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= random_word();
    end
  end

  // Scramble the output after one clock period unless another edge came
  // The new word lands a quarter period after the following core edge, so that the registers sampling the
  // output at that edge still see the read word and any later use sees garbage.
  always @(posedge clk) begin
    clock_edges = clock_edges + 1;
    fork
      expire_output(clock_edges);
    join_none
  end

  task automatic expire_output(longint edge_number);
    #(period_ns * 1.25);
    if (clock_edges == edge_number)
      rd_out = random_word();
  endtask

endmodule
