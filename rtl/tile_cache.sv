// Tile cache

module tile_cache (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         issue_valid,
  input  logic [4:0]   slot_tl,
  input  logic [4:0]   slot_tr,
  input  logic [4:0]   slot_bl,
  input  logic [4:0]   slot_br,
  input  logic [5:0]   col,
  input  logic [3:0]   row_base,
  input  logic [2:0]   row_mode,
  input  logic [5:0]   fx,
  input  logic [5:0]   fy,

  input  logic [1:0]   wr_valid,
  input  logic [3:0]   wr_row_phase,
  input  logic [15:0]  wr_addr,
  // Bits 63:60 and 127:124 of a word carry no sample and are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] wr_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   wr_grant,

  output logic         out_valid,
  output logic [159:0] out_window,
  output logic [5:0]   out_fx,
  output logic [5:0]   out_fy
);

  // Decode the column ahead of the issue register
  // The word phase, the lane offset and the use of each word phase are registered with the window, so that
  // the paths from the issue register to wr_grant and to the bank addresses are only a few gates.
  logic       word_phase_next;
  logic [3:0] offset_next;
  logic [1:0] word_read_next;
  logic [1:0] word_right_next;
  logic [1:0] word_high_next;
  logic [3:0] phase_read_next;

  always_comb begin
    word_phase_next = '0;
    offset_next = '0;
    word_read_next = '0;
    word_right_next = '0;
    word_high_next = '0;
    for (int c = 0; c < 48; c++) begin
      if (col == 6'(c)) begin
        word_phase_next = 1'((c / 12) % 2);
        offset_next = 4'(c % 12);
        word_read_next[(c / 12) % 2] = 1'b1;
        word_high_next[(c / 12) % 2] = c / 12 >= 2;
        if (c % 12 >= 9) begin
          word_read_next[(c / 12 + 1) % 2] = 1'b1;
          word_high_next[(c / 12 + 1) % 2] = (c / 12 + 1) % 4 >= 2;
          word_right_next[(c / 12 + 1) % 2] = c / 12 == 3;
        end
      end
    end
  end

  always_comb begin
    case (row_mode)
      3'd1: phase_read_next = 4'b0011;
      3'd2: phase_read_next = 4'b0111;
      3'd3: phase_read_next = 4'b1110;
      3'd4: phase_read_next = 4'b1100;
      default: phase_read_next = 4'b1111;
    endcase
  end

  // Issue register
  logic       issue_gclk;
  logic       window_valid;
  logic [4:0] window_slot_tl;
  logic [4:0] window_slot_tr;
  logic [4:0] window_slot_bl;
  logic [4:0] window_slot_br;
  logic       window_word_phase;
  logic [3:0] window_offset;
  logic [1:0] word_read;
  logic [1:0] word_right;
  logic [1:0] word_high;
  logic [3:0] window_row_base;
  logic [2:0] window_row_mode;
  logic [3:0] phase_read;
  logic [5:0] window_fx;
  logic [5:0] window_fy;

  clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue_valid),
    .test_enable(test_enable),
    .gclk(issue_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= issue_valid;
    end
  end

  always_ff @(posedge issue_gclk) begin
    window_slot_tl <= slot_tl;
    window_slot_tr <= slot_tr;
    window_slot_bl <= slot_bl;
    window_slot_br <= slot_br;
    window_word_phase <= word_phase_next;
    window_offset <= offset_next;
    word_read <= word_read_next;
    word_right <= word_right_next;
    word_high <= word_high_next;
    window_row_base <= row_base;
    window_row_mode <= row_mode;
    phase_read <= phase_read_next;
    window_fx <= fx;
    window_fy <= fy;
  end

  // Find the row read in each row phase
  // Bit 4 of a row marks the bottom tile.
  logic [3:0][4:0] phase_row;
  logic [3:0][1:0] row_phase;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      phase_row[q] = {1'b0, window_row_base[3:2], 2'(q)};
      if (2'(q) < window_row_base[1:0]) begin
        phase_row[q] = phase_row[q] + 5'd4;
      end
    end
  end

  // Map window rows to row phases, repeating clamped rows
  always_comb begin
    case (window_row_mode)
      3'd1: row_phase = {2'd1, 2'd0, 2'd0, 2'd0};
      3'd2: row_phase = {2'd2, 2'd1, 2'd0, 2'd0};
      3'd3: row_phase = {2'd3, 2'd3, 2'd2, 2'd1};
      3'd4: row_phase = {2'd3, 2'd3, 2'd3, 2'd2};
      default: begin
        for (int k = 0; k < 4; k++) begin
          row_phase[k] = window_row_base[1:0] + 2'(k);
        end
      end
    endcase
  end

  // Decide the read of every bank
  logic [7:0]      bank_read;
  logic [7:0]      bank_write;
  logic [7:0][7:0] read_addr;
  logic [7:0]      last_read_valid;
  logic [7:0]      read_fresh;

  for (genvar b = 0; b < 8; b++) begin : gen_read
    localparam logic [1:0] ROW_PHASE = 2'(b / 2);
    localparam logic WORD_PHASE = 1'(b % 2);

    logic [4:0] slot;

    always_comb begin
      case ({phase_row[ROW_PHASE][4], word_right[WORD_PHASE]})
        2'b00: slot = window_slot_tl;
        2'b01: slot = window_slot_tr;
        2'b10: slot = window_slot_bl;
        default: slot = window_slot_br;
      endcase
    end

    assign bank_read[b] = window_valid && phase_read[ROW_PHASE] && word_read[WORD_PHASE];
    assign read_addr[b] = {slot, phase_row[ROW_PHASE][3:2], word_high[WORD_PHASE]};
  end

  // Grant each lane whose bank's macro is free
  // A read that repeats the bank's held word gives the macro no access, so a write can take it in that cycle.
  for (genvar p = 0; p < 2; p++) begin : gen_grant
    assign wr_grant[p] = wr_valid[p] && !read_fresh[{wr_row_phase[2 * p +: 2], 1'(p)}];
  end

  for (genvar b = 0; b < 8; b++) begin : gen_write
    assign bank_write[b] = wr_grant[b % 2] && wr_row_phase[2 * (b % 2) +: 2] == 2'(b / 2);
  end

  // Bank-side registers
  logic [7:0]        bank_ce;
  logic [7:0]        bank_we;
  logic [7:0][7:0]   bank_addr;
  logic [7:0][119:0] bank_wdata;
  logic [7:0][127:0] bank_rdata;

  // Find reads that repeat the bank's last read
  // The address register loads only on a macro access, so with no write since the last read it still holds
  // that read's word address. Such a read takes the held word and gives the macro no access.
  for (genvar b = 0; b < 8; b++) begin : gen_repeat
    assign read_fresh[b] = bank_read[b] && !(last_read_valid[b] && bank_addr[b] == read_addr[b]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_read_valid <= '0;
    end else begin
      last_read_valid <= (last_read_valid | bank_read) & ~bank_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= read_fresh | bank_write;
      bank_we <= bank_write;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : gen_bank_side
    logic         addr_gclk;
    logic         data_gclk;
    logic [7:0]   addr;
    logic [119:0] wdata;

    clock_gate u_addr_gate (
      .clk(clk),
      .enable(read_fresh[b] || bank_write[b]),
      .test_enable(test_enable),
      .gclk(addr_gclk)
    );

    clock_gate u_data_gate (
      .clk(clk),
      .enable(bank_write[b]),
      .test_enable(test_enable),
      .gclk(data_gclk)
    );

    always_ff @(posedge addr_gclk) begin
      addr <= bank_write[b] ? wr_addr[8 * (b % 2) +: 8] : read_addr[b];
    end

    always_ff @(posedge data_gclk) begin
      wdata <= {wr_data[128 * (b % 2) + 64 +: 60], wr_data[128 * (b % 2) +: 60]};
    end

    assign bank_addr[b] = addr;
    assign bank_wdata[b] = wdata;
  end

  // Macro clock gates
  // Each macro is clocked only in a cycle whose bank-side registers hold an access.
  logic [7:0] macro_clk;

  for (genvar b = 0; b < 8; b++) begin : gen_macro_gate
    clock_gate u_macro_gate (
      .clk(clk),
      .enable(bank_ce[b]),
      .test_enable(test_enable),
      .gclk(macro_clk[b])
    );
  end

  // Held words
  // The macro's output is used only in the cycle after its read edge, so each bank keeps the word of its last
  // fresh read for the reads that repeat it.
  logic [7:0]        macro_read;
  logic [7:0]        read_taken;
  logic [7:0][119:0] held_word;

  assign macro_read = bank_ce & ~bank_we;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_taken <= '0;
    end else begin
      read_taken <= macro_read;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : gen_held
    logic held_gclk;

    clock_gate u_held_gate (
      .clk(clk),
      .enable(read_taken[b]),
      .test_enable(test_enable),
      .gclk(held_gclk)
    );

    always_ff @(posedge held_gclk) begin
      held_word[b] <= {bank_rdata[b][123:64], bank_rdata[b][59:0]};
    end
  end

  // Banks
  sram_256x128 u_bank0 (
    .clk(macro_clk[0]),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata({4'd0, bank_wdata[0][119:60], 4'd0, bank_wdata[0][59:0]}),
    .rdata(bank_rdata[0])
  );

  sram_256x128 u_bank1 (
    .clk(macro_clk[1]),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata({4'd0, bank_wdata[1][119:60], 4'd0, bank_wdata[1][59:0]}),
    .rdata(bank_rdata[1])
  );

  sram_256x128 u_bank2 (
    .clk(macro_clk[2]),
    .ce(bank_ce[2]),
    .we(bank_we[2]),
    .addr(bank_addr[2]),
    .wdata({4'd0, bank_wdata[2][119:60], 4'd0, bank_wdata[2][59:0]}),
    .rdata(bank_rdata[2])
  );

  sram_256x128 u_bank3 (
    .clk(macro_clk[3]),
    .ce(bank_ce[3]),
    .we(bank_we[3]),
    .addr(bank_addr[3]),
    .wdata({4'd0, bank_wdata[3][119:60], 4'd0, bank_wdata[3][59:0]}),
    .rdata(bank_rdata[3])
  );

  sram_256x128 u_bank4 (
    .clk(macro_clk[4]),
    .ce(bank_ce[4]),
    .we(bank_we[4]),
    .addr(bank_addr[4]),
    .wdata({4'd0, bank_wdata[4][119:60], 4'd0, bank_wdata[4][59:0]}),
    .rdata(bank_rdata[4])
  );

  sram_256x128 u_bank5 (
    .clk(macro_clk[5]),
    .ce(bank_ce[5]),
    .we(bank_we[5]),
    .addr(bank_addr[5]),
    .wdata({4'd0, bank_wdata[5][119:60], 4'd0, bank_wdata[5][59:0]}),
    .rdata(bank_rdata[5])
  );

  sram_256x128 u_bank6 (
    .clk(macro_clk[6]),
    .ce(bank_ce[6]),
    .we(bank_we[6]),
    .addr(bank_addr[6]),
    .wdata({4'd0, bank_wdata[6][119:60], 4'd0, bank_wdata[6][59:0]}),
    .rdata(bank_rdata[6])
  );

  sram_256x128 u_bank7 (
    .clk(macro_clk[7]),
    .ce(bank_ce[7]),
    .we(bank_we[7]),
    .addr(bank_addr[7]),
    .wdata({4'd0, bank_wdata[7][119:60], 4'd0, bank_wdata[7][59:0]}),
    .rdata(bank_rdata[7])
  );

  // Alignment selects for the read cycle
  // They pass two registers so that the cycle from the SRAM output to the filter input sees only muxes with
  // registered selects. The read stage keeps one copy of the word and lane selects for each row phase to
  // split their fan-out.
  logic [1:0]      first_select;
  logic [1:0]      second_select;
  logic [11:0]     offset_select;
  logic [3:0][3:0] row_select;

  assign first_select = 2'd1 << window_word_phase;
  assign second_select = 2'd1 << !window_word_phase;
  assign offset_select = 12'd1 << window_offset;

  for (genvar k = 0; k < 4; k++) begin : gen_row_select
    assign row_select[k] = 4'd1 << row_phase[k];
  end

  // Access stage
  logic            access_gclk;
  logic            access_valid;
  logic [1:0]      access_first_select;
  logic [1:0]      access_second_select;
  logic [11:0]     access_offset_select;
  logic [3:0][3:0] access_row_select;
  logic [5:0]      access_fx;
  logic [5:0]      access_fy;

  clock_gate u_access_gate (
    .clk(clk),
    .enable(window_valid),
    .test_enable(test_enable),
    .gclk(access_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= window_valid;
    end
  end

  always_ff @(posedge access_gclk) begin
    access_first_select <= first_select;
    access_second_select <= second_select;
    access_offset_select <= offset_select;
    access_row_select <= row_select;
    access_fx <= window_fx;
    access_fy <= window_fy;
  end

  // Read stage
  // Each word select is split by whether the bank's macro reads at this edge or the held word stands in, so
  // that the macro's output passes no extra gate.
  logic            read_gclk;
  logic            read_valid;
  logic [3:0][1:0]  read_first_fresh;
  logic [3:0][1:0]  read_first_held;
  logic [3:0][1:0]  read_second_fresh;
  logic [3:0][1:0]  read_second_held;
  logic [3:0][11:0] read_offset_select;
  logic [3:0][3:0] read_row_select;
  logic [5:0]      read_fx;
  logic [5:0]      read_fy;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(access_valid),
    .test_enable(test_enable),
    .gclk(read_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= access_valid;
    end
  end

  always_ff @(posedge read_gclk) begin
    for (int q = 0; q < 4; q++) begin
      read_first_fresh[q] <= access_first_select & macro_read[2 * q +: 2];
      read_first_held[q] <= access_first_select & ~macro_read[2 * q +: 2];
      read_second_fresh[q] <= access_second_select & macro_read[2 * q +: 2];
      read_second_held[q] <= access_second_select & ~macro_read[2 * q +: 2];
      read_offset_select[q] <= access_offset_select;
    end
    read_row_select <= access_row_select;
    read_fx <= access_fx;
    read_fy <= access_fy;
  end

  // Select the two words of each row phase
  logic [7:0][119:0] fresh_word;
  logic [3:0][119:0] first_data;
  logic [3:0][119:0] second_data;

  for (genvar b = 0; b < 8; b++) begin : gen_fresh
    assign fresh_word[b] = {bank_rdata[b][123:64], bank_rdata[b][59:0]};
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      first_data[q] = '0;
      second_data[q] = '0;
      for (int p = 0; p < 2; p++) begin
        first_data[q] = first_data[q] | ({120{read_first_fresh[q][p]}} & fresh_word[2 * q + p])
                      | ({120{read_first_held[q][p]}} & held_word[2 * q + p]);
        second_data[q] = second_data[q] | ({120{read_second_fresh[q][p]}} & fresh_word[2 * q + p])
                       | ({120{read_second_held[q][p]}} & held_word[2 * q + p]);
      end
    end
  end

  // Align the four columns to the lane offset
  logic [3:0][3:0][9:0] phase_sample;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int l = 0; l < 4; l++) begin
        phase_sample[q][l] = '0;
        for (int o = 0; o < 12; o++) begin
          if (o + l < 12) begin
            phase_sample[q][l] = phase_sample[q][l] | ({10{read_offset_select[q][o]}} & first_data[q][10 * (o + l) +: 10]);
          end else begin
            phase_sample[q][l] = phase_sample[q][l] | ({10{read_offset_select[q][o]}} & second_data[q][10 * (o + l - 12) +: 10]);
          end
        end
      end
    end
  end

  // Place row phases on window rows
  logic [159:0] window;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int l = 0; l < 4; l++) begin
        window[(4 * k + l) * 10 +: 10] = '0;
        for (int q = 0; q < 4; q++) begin
          window[(4 * k + l) * 10 +: 10] = window[(4 * k + l) * 10 +: 10] | ({10{read_row_select[k][q]}} & phase_sample[q][l]);
        end
      end
    end
  end

  // Filter-input register
  logic output_gclk;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(test_enable),
    .gclk(output_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_valid;
    end
  end

  always_ff @(posedge output_gclk) begin
    out_window <= window;
    out_fx <= read_fx;
    out_fy <= read_fy;
  end

endmodule
