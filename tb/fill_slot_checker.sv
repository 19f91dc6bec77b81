// Fill slot checker

`timescale 1ns/1ps

module fill_slot_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [4:0]  arid,
  input  logic [39:0] araddr,
  output int          error_count
);

  localparam int FILL_WORDS = 1 << 13;
  localparam int MAX_PASSES = 256;
  localparam int SLOTS = 32;
  localparam logic [63:0] UNUSED_WORD = 64'hffff_ffff_ffff_ffff;

  // Expected fills of the run
  logic [63:0] words [FILL_WORDS];
  int          pass_total = 0;
  int          pass_fills [MAX_PASSES];
  int          pass_first [MAX_PASSES];
  logic [39:0] pass_stride [MAX_PASSES];
  bit          loaded = 0;

  // Progress through the run since the last core reset
  int          fill_pass = 0;
  int          fill_taken = 0;
  int          fills_checked = 0;
  bit          filling [SLOTS];
  int          burst_row [SLOTS];
  logic [39:0] burst_address [SLOTS];
  int          burst_fill [SLOTS];
  int          burst_pass [SLOTS];
  longint      edge_count = 0;

  initial begin
    error_count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      filling[s] = 0;
      burst_row[s] = 0;
    end
  end

  task automatic fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR fill slot cycle %0d: %s", edge_count, message);
  endtask

  // Read the fills file: pass count, then for each pass its fill count, SRC_STRIDE and fill words
  task automatic load(string path);
    int handle;
    int index = 1;
    for (int i = 0; i < FILL_WORDS; i++)
      words[i] = UNUSED_WORD;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(handle);
    $readmemh(path, words);
    pass_total = int'(words[0]);
    if (words[0] == UNUSED_WORD || pass_total < 1 || pass_total > MAX_PASSES) begin
      fail($sformatf("%s: bad pass count %h", path, words[0]));
      return;
    end
    for (int p = 0; p < pass_total; p++) begin
      if (index + 1 >= FILL_WORDS || words[index] == UNUSED_WORD || words[index + 1] == UNUSED_WORD) begin
        fail($sformatf("%s: pass %0d is missing", path, p));
        return;
      end
      pass_fills[p] = int'(words[index]);
      pass_stride[p] = 40'(words[index + 1]) << 6;
      pass_first[p] = index + 2;
      index = pass_first[p] + pass_fills[p];
      if (index > FILL_WORDS || (pass_fills[p] > 0 && words[index - 1] == UNUSED_WORD)) begin
        fail($sformatf("%s: pass %0d ends early", path, p));
        return;
      end
    end
    if (index < FILL_WORDS && words[index] != UNUSED_WORD) begin
      fail($sformatf("%s: words after the last pass", path));
      return;
    end
    loaded = 1;
  endtask

  // Called at the last beat of a pass: every fill of the pass and of the passes before must have started
  task automatic pass_done(int pass);
    while (fill_pass < pass && fill_pass < pass_total && fill_taken == pass_fills[fill_pass]) begin
      fill_pass++;
      fill_taken = 0;
    end
    if (loaded && pass < pass_total && (fill_pass < pass || (fill_pass == pass && fill_taken < pass_fills[pass])))
      fail($sformatf("pass %0d ended with %0d of the %0d fills of pass %0d started", pass, fill_taken,
                     pass_fills[fill_pass], fill_pass));
  endtask

  // Check the first burst of each fill against the next expected fill, and the other rows against it
  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      fill_pass = 0;
      fill_taken = 0;
      for (int s = 0; s < SLOTS; s++)
        filling[s] = 0;
    end
    else if (arvalid && arready && loaded) begin
      if (!filling[arid]) begin
        logic [63:0] fill;
        logic [4:0]  slot;
        logic [39:0] address;
        while (fill_pass < pass_total && fill_taken == pass_fills[fill_pass]) begin
          fill_pass++;
          fill_taken = 0;
        end
        if (fill_pass >= pass_total) begin
          fail($sformatf("axi_arid %0d, axi_araddr %h: a fill after the last one of the run", arid, araddr));
          burst_pass[arid] = -1;
        end
        else begin
          fill = words[pass_first[fill_pass] + fill_taken];
          slot = fill[60:56];
          address = fill[39:0];
          if (arid != slot)
            fail($sformatf("fill %0d of pass %0d, tile (%0d, %0d): axi_arid %0d, the least recently used slot is %0d",
                           fill_taken, fill_pass, fill[55:48], fill[47:40], arid, slot));
          if (araddr != address)
            fail($sformatf("fill %0d of pass %0d: axi_araddr %h, expected tile (%0d, %0d) at %h", fill_taken,
                           fill_pass, araddr, fill[55:48], fill[47:40], address));
          burst_address[arid] = address;
          burst_fill[arid] = fill_taken;
          burst_pass[arid] = fill_pass;
          fill_taken++;
          fills_checked++;
        end
        filling[arid] = 1;
        burst_row[arid] = 1;
      end
      else begin
        if (burst_pass[arid] >= 0)
          burst_address[arid] += pass_stride[burst_pass[arid]];
        if (burst_pass[arid] >= 0 && araddr != burst_address[arid])
          fail($sformatf("fill %0d of pass %0d, row %0d: axi_araddr %h, expected %h", burst_fill[arid],
                         burst_pass[arid], burst_row[arid], araddr, burst_address[arid]));
        burst_row[arid]++;
        if (burst_row[arid] == 16)
          filling[arid] = 0;
      end
    end
  end

endmodule
