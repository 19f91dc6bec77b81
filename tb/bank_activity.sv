// Bank activity monitor
// Bound into the tile cache for the power analysis. Reads and writes are counted in the cycle that the tile
// cache decides them, before any suppression, so that the figures mean the same for every release.

module bank_activity (
  input logic              clk,
  input logic              rst,
  input logic [7:0]       bank_read,
  input logic [7:0]       bank_write,
  input logic [7:0][7:0]  read_addr,
  input logic [7:0]       macro_clk
);

  localparam int BANKS = 8;

  longint unsigned cycles;
  longint unsigned reads [BANKS];
  longint unsigned writes [BANKS];
  longint unsigned repeats [BANKS];
  longint unsigned edges [BANKS];
  logic [7:0] last_read [BANKS];
  logic       last_valid [BANKS];
  string      file_name;
  bit         enabled;

  initial begin
    enabled = $value$plusargs("bank_activity=%s", file_name);
    cycles = 0;
    for (int b = 0; b < BANKS; b++) begin
      reads[b] = 0;
      writes[b] = 0;
      repeats[b] = 0;
      edges[b] = 0;
      last_valid[b] = 1'b0;
    end
  end

  // Count the decisions of each cycle
  always @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < BANKS; b++) begin
        last_valid[b] = 1'b0;
      end
    end else begin
      cycles++;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_write[b] === 1'b1) begin
          writes[b]++;
          last_valid[b] = 1'b0;
        end else if (bank_read[b] === 1'b1) begin
          reads[b]++;
          if (last_valid[b] && last_read[b] === read_addr[b]) begin
            repeats[b]++;
          end
          last_read[b] = read_addr[b];
          last_valid[b] = 1'b1;
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_edges
    always @(posedge macro_clk[b]) begin
      if (!rst) begin
        edges[b]++;
      end
    end
  end

  final begin
    int fd;
    if (enabled) begin
      fd = $fopen(file_name, "w");
      $fwrite(fd, "bank\tcycles\tread\twrite\tidle\trepeat_read\tclock_rising_edges\n");
      for (int b = 0; b < BANKS; b++) begin
        $fwrite(fd, "%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\n", b, cycles, reads[b], writes[b],
                cycles - reads[b] - writes[b], repeats[b], edges[b]);
      end
      $fclose(fd);
    end
  end

endmodule

bind tile_cache bank_activity u_bank_activity (
  .clk        (clk),
  .rst        (rst),
  .bank_read  (bank_read),
  .bank_write (bank_write),
  .read_addr  (read_addr),
  .macro_clk  ({u_bank7.u_ram.clk, u_bank6.u_ram.clk, u_bank5.u_ram.clk, u_bank4.u_ram.clk,
               u_bank3.u_ram.clk, u_bank2.u_ram.clk, u_bank1.u_ram.clk, u_bank0.u_ram.clk})
);
