// SRAM model, 256 x 128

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

  // A write replaces the word; a read in the same cycle returns the old word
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
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
