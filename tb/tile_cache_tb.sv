// Tile cache testbench

`timescale 1ns/1ps

module tile_cache_tb #(
  parameter int LATENCY_LIMIT = 4,
  parameter int LATENCY_EXPECTED = 3
);

  localparam int SLOTS = 32;
  localparam int BANKS = 8;
  localparam int LANES = 2;
  localparam int FILL_SLOT = 1;

  typedef struct packed {
    logic [4:0] slot_tl;
    logic [4:0] slot_tr;
    logic [4:0] slot_bl;
    logic [4:0] slot_br;
    logic [5:0] col;
    logic [3:0] row_base;
    logic [2:0] row_mode;
    logic [5:0] fx;
    logic [5:0] fy;
  } window_t;

  typedef struct packed {
    logic [1:0]   row_phase;
    logic [7:0]   address;
    logic [127:0] data;
    logic [4:0]   slot;
    logic [3:0]   row;
    logic [1:0]   word;
  } write_t;

  real          period_ns = 0.889;
  logic         clk = 0;
  logic         rst = 1;
  logic         test_enable = 0;
  logic         issue_valid = 0;
  window_t      issue = '0;
  logic [1:0]   wr_valid = 0;
  logic [3:0]   wr_row_phase = 0;
  logic [15:0]  wr_addr = 0;
  logic [255:0] wr_data = 0;
  logic [1:0]   wr_grant;
  logic         out_valid;
  logic [159:0] out_window;
  logic [5:0]   out_fx;
  logic [5:0]   out_fy;

  tile_cache dut (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .issue_valid  (issue_valid),
    .slot_tl      (issue.slot_tl),
    .slot_tr      (issue.slot_tr),
    .slot_bl      (issue.slot_bl),
    .slot_br      (issue.slot_br),
    .col          (issue.col),
    .row_base     (issue.row_base),
    .row_mode     (issue.row_mode),
    .fx           (issue.fx),
    .fy           (issue.fy),
    .wr_valid     (wr_valid),
    .wr_row_phase (wr_row_phase),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_grant     (wr_grant),
    .out_valid    (out_valid),
    .out_window   (out_window),
    .out_fx       (out_fx),
    .out_fy       (out_fy)
  );

  // Fill engine, request queue and a second cache, for the fill beats and the pause of the read issue
  logic         engine_rst = 1;
  logic [33:0]  engine_base = 0;
  logic [15:0]  engine_stride = 1;
  logic         engine_fill_valid = 0;
  logic [4:0]   engine_fill_slot = 5'(FILL_SLOT);
  logic [7:0]   engine_fill_tc = 0;
  logic [7:0]   engine_fill_tr = 0;
  wire          engine_fill_ready;
  wire          engine_filled_valid;
  wire  [4:0]   engine_filled_slot;
  wire          engine_arvalid;
  wire  [4:0]   engine_arid;
  wire  [39:0]  engine_araddr;
  logic         engine_arready = 1;
  logic         engine_rvalid = 0;
  wire          engine_rready;
  logic [4:0]   engine_rid = 5'(FILL_SLOT);
  logic [255:0] engine_rdata = 0;
  logic [1:0]   engine_rresp = 0;
  logic         engine_rlast = 0;
  wire          engine_axi_error;
  wire          engine_decode_error;
  wire  [1:0]   engine_wr_valid;
  wire  [3:0]   engine_wr_row_phase;
  wire  [15:0]  engine_wr_addr;
  wire  [255:0] engine_wr_data;
  wire  [1:0]   engine_wr_grant;
  wire          hold_issue;
  logic         queue_win_valid = 0;
  wire          queue_win_ready;
  window_t      queue_window = '0;
  wire          queue_issue_valid;
  wire window_t queue_issue;
  wire          queue_pop_valid;
  wire  [7:0]   queue_pop_sequence;
  wire          engine_out_valid;
  wire  [159:0] engine_out_window;
  wire  [5:0]   engine_out_fx;
  wire  [5:0]   engine_out_fy;

  fill_engine u_fill_engine (
    .clk              (clk),
    .rst              (engine_rst),
    .test_enable      (1'b0),
    .base_addr_64     (engine_base),
    .stride           (engine_stride),
    .fill_valid       (engine_fill_valid),
    .fill_ready       (engine_fill_ready),
    .fill_slot        (engine_fill_slot),
    .fill_tc          (engine_fill_tc),
    .fill_tr          (engine_fill_tr),
    .filled_valid     (engine_filled_valid),
    .filled_slot      (engine_filled_slot),
    .axi_arvalid      (engine_arvalid),
    .axi_arready      (engine_arready),
    .axi_arid         (engine_arid),
    .axi_araddr       (engine_araddr),
    .axi_rvalid       (engine_rvalid),
    .axi_rready       (engine_rready),
    .axi_rid          (engine_rid),
    .axi_rdata        (engine_rdata),
    .axi_rresp        (engine_rresp),
    .axi_rlast        (engine_rlast),
    .axi_error        (engine_axi_error),
    .axi_decode_error (engine_decode_error),
    .wr_valid         (engine_wr_valid),
    .wr_row_phase     (engine_wr_row_phase),
    .wr_addr          (engine_wr_addr),
    .wr_data          (engine_wr_data),
    .wr_grant         (engine_wr_grant),
    .hold_issue       (hold_issue)
  );

  request_queue u_request_queue (
    .clk          (clk),
    .rst          (engine_rst),
    .test_enable  (1'b0),
    .win_valid    (queue_win_valid),
    .win_ready    (queue_win_ready),
    .win_slot_tl  (queue_window.slot_tl),
    .win_slot_tr  (queue_window.slot_tr),
    .win_slot_bl  (queue_window.slot_bl),
    .win_slot_br  (queue_window.slot_br),
    .win_col      (queue_window.col),
    .win_row_base (queue_window.row_base),
    .win_row_mode (queue_window.row_mode),
    .win_fx       (queue_window.fx),
    .win_fy       (queue_window.fy),
    .slot_filling (32'd0),
    .issue_ready  (1'b1),
    .hold_issue   (hold_issue),
    .issue_valid  (queue_issue_valid),
    .slot_tl      (queue_issue.slot_tl),
    .slot_tr      (queue_issue.slot_tr),
    .slot_bl      (queue_issue.slot_bl),
    .slot_br      (queue_issue.slot_br),
    .col          (queue_issue.col),
    .row_base     (queue_issue.row_base),
    .row_mode     (queue_issue.row_mode),
    .fx           (queue_issue.fx),
    .fy           (queue_issue.fy),
    .pop_valid    (queue_pop_valid),
    .pop_sequence (queue_pop_sequence)
  );

  tile_cache u_engine_cache (
    .clk          (clk),
    .rst          (engine_rst),
    .test_enable  (1'b0),
    .issue_valid  (queue_issue_valid),
    .slot_tl      (queue_issue.slot_tl),
    .slot_tr      (queue_issue.slot_tr),
    .slot_bl      (queue_issue.slot_bl),
    .slot_br      (queue_issue.slot_br),
    .col          (queue_issue.col),
    .row_base     (queue_issue.row_base),
    .row_mode     (queue_issue.row_mode),
    .fx           (queue_issue.fx),
    .fy           (queue_issue.fy),
    .wr_valid     (engine_wr_valid),
    .wr_row_phase (engine_wr_row_phase),
    .wr_addr      (engine_wr_addr),
    .wr_data      (engine_wr_data),
    .wr_grant     (engine_wr_grant),
    .out_valid    (engine_out_valid),
    .out_window   (engine_out_window),
    .out_fx       (engine_out_fx),
    .out_fy       (engine_out_fy)
  );

  // Samples held by each slot, as written
  logic [9:0]   contents [SLOTS][16][48];
  write_t       lane_queue [LANES][$];
  window_t      window_pending [$];
  longint       window_edge [$];
  logic [159:0] window_expected [$];
  bit           window_test_mode [$];
  longint       edge_count = 0;
  int           latency = -1;
  int           error_count = 0;
  int           windows_checked = 0;
  int           writes_granted = 0;
  int           grants_held = 0;
  int           windows_reset = 0;
  int           windows_test_mode = 0;
  int           generation_next = 10;
  bit           finished = 0;
  bit           checking = 0;
  logic [63:0]  random_state = 64'h2545f4914f6cdd1d;
  int           bank_latency_min [BANKS];
  int           bank_latency_max [BANKS];

  task automatic fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR edge %0d: %s", edge_count, message);
    if (error_count == 100)
      finish_run();
  endtask

  task automatic finish_run();
    finished = 1;
    $finish;
  endtask

  final begin
    $display("summary: %0d windows checked, %0d dropped by a reset, %0d not checked in test mode, %0d words written, %0d write grants held back, %0d errors",
             windows_checked, windows_reset, windows_test_mode, writes_granted, grants_held, error_count);
    if (error_count == 0 && finished)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    logic [63:0] value;
    value = next_random();
    return int'(value[62:31] % limit);
  endfunction

  function automatic logic [127:0] random_word();
    return {next_random(), next_random()};
  endfunction

  function automatic logic [9:0] fill_sample(int slot, int generation, int row, int column);
    logic [31:0] value;
    value = 32'(slot * 65536 + generation * 4096 + row * 64 + column) * 32'h9e3779b1;
    value = value ^ (value >> 15);
    value = value * 32'h85ebca6b;
    value = value ^ (value >> 13);
    return value[9:0];
  endfunction

  // Place of a sample in the banks
  function automatic int sample_bit(int column);
    return 64 * ((column % 12) / 6) + 10 * (column % 6);
  endfunction

  function automatic int column_bank(int row, int column);
    return 2 * (row % 4) + (column / 12) % 2;
  endfunction

  function automatic logic [7:0] column_address(int slot, int row, int column);
    return 8'(8 * slot + 2 * (row / 4) + column / 24);
  endfunction

  // Keep the sample bits of a cache word and clear the four spare bits of each half
  function automatic logic [127:0] stored_word(logic [127:0] word);
    return {4'd0, word[123:64], 4'd0, word[59:0]};
  endfunction

  // Rows and columns of a window in the tile cache
  function automatic int window_row(window_t window, int k, output bit bottom);
    int rows_clamped [5][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 1}, '{0, 0, 1, 2}, '{13, 14, 15, 15}, '{14, 15, 15, 15}};
    int row;
    bottom = 0;
    if (window.row_mode == 0) begin
      row = int'(window.row_base) + k;
      if (row >= 16) begin
        bottom = 1;
        row -= 16;
      end
    end
    else begin
      row = rows_clamped[window.row_mode][k];
    end
    return row;
  endfunction

  function automatic int window_column(window_t window, int l, output bit right);
    int column = int'(window.col) + l;
    right = column >= 48;
    return right ? column - 48 : column;
  endfunction

  function automatic int window_slot(window_t window, bit bottom, bit right);
    case ({bottom, right})
      2'b00: return int'(window.slot_tl);
      2'b01: return int'(window.slot_tr);
      2'b10: return int'(window.slot_bl);
      default: return int'(window.slot_br);
    endcase
  endfunction

  function automatic logic [159:0] expected_window(window_t window);
    logic [159:0] samples = 0;
    bit bottom;
    bit right;
    int row;
    int column;
    for (int k = 0; k < 4; k++) begin
      row = window_row(window, k, bottom);
      for (int l = 0; l < 4; l++) begin
        column = window_column(window, l, right);
        samples[(4 * k + l) * 10 +: 10] = contents[window_slot(window, bottom, right)][row][column];
      end
    end
    return samples;
  endfunction

  function automatic int sample_bank(window_t window, int k, int l);
    bit bottom;
    bit right;
    int row = window_row(window, k, bottom);
    int column = window_column(window, l, right);
    return column_bank(row, column);
  endfunction

  // Clock
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1;
      #(high_ns);
      clk = 0;
    end
  end

  // Grants, writes and outputs at each edge
  always @(posedge clk) begin
    write_t head;
    edge_count = edge_count + 1;
    if (checking) begin

      // Take the granted words into the slot contents
      for (int p = 0; p < LANES; p++) begin
        if (wr_valid[p]) begin
          head = lane_queue[p][0];
          if (!wr_grant[p])
            grants_held++;
          if (wr_grant[p]) begin
            for (int lane = 0; lane < 12; lane++)
              contents[head.slot][head.row][12 * head.word + lane] = head.data[sample_bit(lane) +: 10];
            void'(lane_queue[p].pop_front());
            writes_granted++;
          end
        end
      end

      // Expected output of a window issued at this edge
      if (issue_valid && !rst) begin
        window_pending.push_back(issue);
        window_edge.push_back(edge_count);
        window_expected.push_back(expected_window(issue));
        window_test_mode.push_back(0);
      end

      // Leave out the data of every window in flight while test_enable is set
      // The scan enable opens every clock gate, so the held words load the macro output, which is undefined
      // without an access, in every cycle.
      if (test_enable)
        foreach (window_test_mode[i])
          window_test_mode[i] = 1;

      // Compare the output with the window due now
      if (latency >= 0) begin
        if (window_edge.size() > 0 && window_edge[0] + latency + 1 == edge_count) begin
          if (!out_valid)
            fail($sformatf("no out_valid for the window issued at edge %0d", window_edge[0]));
          else if (window_test_mode[0])
            windows_test_mode++;
          else if (out_window !== window_expected[0] || out_fx !== window_pending[0].fx
                   || out_fy !== window_pending[0].fy)
            fail($sformatf("window col %0d row_base %0d mode %0d slots %0d %0d %0d %0d: %h fx %0d fy %0d, expected %h fx %0d fy %0d",
                           window_pending[0].col, window_pending[0].row_base, window_pending[0].row_mode,
                           window_pending[0].slot_tl, window_pending[0].slot_tr, window_pending[0].slot_bl,
                           window_pending[0].slot_br, out_window, out_fx, out_fy, window_expected[0],
                           window_pending[0].fx, window_pending[0].fy));
          if (!window_test_mode[0])
            windows_checked++;
          void'(window_pending.pop_front());
          void'(window_edge.pop_front());
          void'(window_expected.pop_front());
          void'(window_test_mode.pop_front());
        end
        else if (out_valid) begin
          fail("out_valid with no window due");
        end
      end

      // Drop the windows that a reset at this edge removes from the pipeline
      if (rst) begin
        windows_reset += window_pending.size();
        window_pending.delete();
        window_edge.delete();
        window_expected.delete();
        window_test_mode.delete();
      end
    end
  end

  // Pause check: the issue, the wait and the grant of one lane, and the filter input, at each edge
  bit pause_recording = 0;
  int pause_lane = 0;
  bit pause_issue [$];
  bit pause_waiting [$];
  bit pause_granted [$];
  bit pause_out [$];

  always @(posedge clk) begin
    if (pause_recording) begin
      pause_issue.push_back(queue_issue_valid);
      pause_waiting.push_back(engine_wr_valid[pause_lane] && !engine_wr_grant[pause_lane]);
      pause_granted.push_back(engine_wr_grant[pause_lane]);
      pause_out.push_back(engine_out_valid);
    end
  end

  // Find the word address that a window reads in each of its banks, from the sample map
  function automatic logic [BANKS-1:0] window_addresses(window_t window, output logic [BANKS-1:0][7:0] address);
    logic [BANKS-1:0] banks = 0;
    logic [7:0] word_address;
    bit bottom;
    bit right;
    int row;
    int column;
    int bank;
    address = '0;
    for (int k = 0; k < 4; k++) begin
      row = window_row(window, k, bottom);
      for (int l = 0; l < 4; l++) begin
        column = window_column(window, l, right);
        bank = column_bank(row, column);
        word_address = column_address(window_slot(window, bottom, right), row, column);
        if (banks[bank] && address[bank] != word_address) begin
          error_count++;
          if (error_count <= 30)
            $display("ERROR edge %0d: bench model reads bank %0d at %0d and %0d in one window", edge_count, bank,
                     address[bank], word_address);
        end
        banks[bank] = 1;
        address[bank] = word_address;
      end
    end
    return banks;
  endfunction

  // Clock and inputs of each macro
  logic [BANKS-1:0]        macro_clk;
  logic [BANKS-1:0]        macro_ce;
  logic [BANKS-1:0]        macro_we;
  logic [BANKS-1:0][7:0]   macro_addr;
  logic [BANKS-1:0][127:0] macro_wd;

  assign macro_clk = {dut.u_bank7.u_ram.clk, dut.u_bank6.u_ram.clk, dut.u_bank5.u_ram.clk, dut.u_bank4.u_ram.clk,
                      dut.u_bank3.u_ram.clk, dut.u_bank2.u_ram.clk, dut.u_bank1.u_ram.clk, dut.u_bank0.u_ram.clk};
  assign macro_ce = {dut.u_bank7.u_ram.ce_in, dut.u_bank6.u_ram.ce_in, dut.u_bank5.u_ram.ce_in,
                     dut.u_bank4.u_ram.ce_in, dut.u_bank3.u_ram.ce_in, dut.u_bank2.u_ram.ce_in,
                     dut.u_bank1.u_ram.ce_in, dut.u_bank0.u_ram.ce_in};
  assign macro_we = {dut.u_bank7.u_ram.we_in, dut.u_bank6.u_ram.we_in, dut.u_bank5.u_ram.we_in,
                     dut.u_bank4.u_ram.we_in, dut.u_bank3.u_ram.we_in, dut.u_bank2.u_ram.we_in,
                     dut.u_bank1.u_ram.we_in, dut.u_bank0.u_ram.we_in};
  assign macro_addr = {dut.u_bank7.u_ram.addr_in, dut.u_bank6.u_ram.addr_in, dut.u_bank5.u_ram.addr_in,
                       dut.u_bank4.u_ram.addr_in, dut.u_bank3.u_ram.addr_in, dut.u_bank2.u_ram.addr_in,
                       dut.u_bank1.u_ram.addr_in, dut.u_bank0.u_ram.addr_in};
  assign macro_wd = {dut.u_bank7.u_ram.wd_in, dut.u_bank6.u_ram.wd_in, dut.u_bank5.u_ram.wd_in,
                     dut.u_bank4.u_ram.wd_in, dut.u_bank3.u_ram.wd_in, dut.u_bank2.u_ram.wd_in,
                     dut.u_bank1.u_ram.wd_in, dut.u_bank0.u_ram.wd_in};

  // Count the rising edges at each macro's clock pin until the check half a cycle later
  logic [BANKS-1:0] macro_clk_last = '0;
  int               macro_edges [BANKS];

  always @(macro_clk) begin
    for (int b = 0; b < BANKS; b++)
      if (macro_clk[b] === 1'b1 && macro_clk_last[b] !== 1'b1)
        macro_edges[b]++;
    macro_clk_last = macro_clk;
  end

  // Bank access model
  // A window registered at edge e and the writes granted in cycle e are registered in the bank-side registers
  // at edge e + 1 and reach the macros at edge e + 2. The model runs at edge e + 1, so its accesses are due one
  // edge later. A reset at the registering edge drops the accesses and clears every bank's previous read.
  bit                      model_window_valid = 0;
  window_t                 model_window = '0;
  logic [BANKS-1:0]        fresh_next = '0;
  logic [BANKS-1:0]        suppressed_next = '0;
  logic [BANKS-1:0]        written_next = '0;
  logic [BANKS-1:0][7:0]   address_next = '0;
  logic [BANKS-1:0][127:0] data_next = '0;
  logic [BANKS-1:0]        fresh_due = '0;
  logic [BANKS-1:0]        suppressed_due = '0;
  logic [BANKS-1:0]        written_due = '0;
  logic [BANKS-1:0][7:0]   address_due = '0;
  logic [BANKS-1:0][127:0] data_due = '0;
  bit                      test_mode_due = 0;
  bit                      test_mode_previous = 0;
  logic [7:0]              previous_read [BANKS];
  bit                      previous_valid [BANKS];
  logic [7:0]              last_read [BANKS];
  bit                      last_read_known [BANKS];
  int                      cleared_by [BANKS];
  int                      suppressed_run [BANKS];

  // Totals of the checked edges
  longint      clock_edges [BANKS];
  longint      accesses [BANKS];
  longint      fresh_reads [BANKS];
  longint      suppressed_reads [BANKS];
  longint      writes [BANKS];
  longint      idle_edges [BANKS];
  longint      missed_accesses [BANKS];
  longint      repeated_reads [BANKS];
  longint      repeated_writes [BANKS];
  longint      wrong_accesses [BANKS];
  longint      test_cycles = 0;
  longint      test_unclocked [BANKS];
  int          clock_reports [6][BANKS];
  int          longest_run = 0;
  int          repeats_after_write_same = 0;
  int          repeats_after_write_other = 0;
  int          repeats_after_reset = 0;
  int          clamped_suppressed = 0;
  int          spanning_suppressed = 0;
  int          writes_beside_repeats = 0;
  int          grant_errors [2][LANES] = '{'{0, 0}, '{0, 0}};

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      macro_edges[b] = 0;
      previous_valid[b] = 0;
      last_read_known[b] = 0;
      cleared_by[b] = 0;
      suppressed_run[b] = 0;
      clock_edges[b] = 0;
      accesses[b] = 0;
      fresh_reads[b] = 0;
      suppressed_reads[b] = 0;
      writes[b] = 0;
      idle_edges[b] = 0;
      missed_accesses[b] = 0;
      repeated_reads[b] = 0;
      repeated_writes[b] = 0;
      wrong_accesses[b] = 0;
      test_unclocked[b] = 0;
    end
    foreach (clock_reports[kind, b])
      clock_reports[kind][b] = 0;
  end

  always @(posedge clk) begin
    logic [BANKS-1:0] reads;
    logic [BANKS-1:0][7:0] address;
    int bank;
    fresh_due = fresh_next;
    suppressed_due = suppressed_next;
    written_due = written_next;
    address_due = address_next;
    data_due = data_next;
    test_mode_due = test_enable;
    fresh_next = '0;
    suppressed_next = '0;
    written_next = '0;

    if (rst) begin
      for (int b = 0; b < BANKS; b++) begin
        if (last_read_known[b])
          cleared_by[b] = 3;
        previous_valid[b] = 0;
      end
    end
    else begin

      // Read the banks of the registered window, suppressing a repeat of a bank's previous read
      reads = model_window_valid ? window_addresses(model_window, address) : '0;
      for (int b = 0; b < BANKS; b++) begin
        if (!reads[b])
          continue;
        if (previous_valid[b] && previous_read[b] == address[b]) begin
          suppressed_next[b] = 1;
          suppressed_run[b]++;
          if (suppressed_run[b] > longest_run)
            longest_run = suppressed_run[b];
          if (model_window.row_mode != 0)
            clamped_suppressed++;
          if (model_window.col % 12 >= 9)
            spanning_suppressed++;
        end
        else begin
          fresh_next[b] = 1;
          address_next[b] = address[b];
          suppressed_run[b] = 0;
          if (last_read_known[b] && last_read[b] == address[b]) begin
            case (cleared_by[b])
              1: repeats_after_write_same++;
              2: repeats_after_write_other++;
              3: repeats_after_reset++;
              default: ;
            endcase
          end
        end
        previous_read[b] = address[b];
        previous_valid[b] = 1;
        last_read[b] = address[b];
        last_read_known[b] = 1;
        cleared_by[b] = 0;
      end

      // Check the grant rule: a lane waits exactly while the window in the issue register reads its bank's macro
      // test_enable loads the bank address registers in every cycle, so the repeat compare, and the grant
      // with it, follows the model only from two edges after it falls.
      for (int p = 0; p < LANES; p++) begin
        if (!checking || test_enable || test_mode_previous || wr_valid[p] !== 1'b1)
          continue;
        bank = 2 * int'(wr_row_phase[2 * p +: 2]) + p;
        if (wr_grant[p] && fresh_next[bank])
          grant_error(0, p, $sformatf("granted on bank %0d, whose macro the window reads", bank));
        if (!wr_grant[p] && !fresh_next[bank])
          grant_error(1, p, $sformatf("held on bank %0d, whose macro no window reads", bank));
        if (wr_grant[p] && suppressed_next[bank])
          writes_beside_repeats++;
      end

      // Apply the granted writes, which clear the bank's previous read
      for (int p = 0; p < LANES; p++) begin
        if (wr_grant[p] !== 1'b1)
          continue;
        bank = 2 * int'(wr_row_phase[2 * p +: 2]) + p;
        written_next[bank] = 1;
        address_next[bank] = wr_addr[8 * p +: 8];
        data_next[bank] = stored_word(wr_data[128 * p +: 128]);
        if (last_read_known[bank] && cleared_by[bank] != 1)
          cleared_by[bank] = wr_addr[8 * p +: 8] == last_read[bank] ? 1 : 2;
        previous_valid[bank] = 0;
      end
    end

    model_window_valid = issue_valid && !rst;
    model_window = issue;
    test_mode_previous = test_enable;
  end

  // Print the first two errors of each kind on each bank
  task automatic grant_error(int kind, int lane, string what);
    if (grant_errors[kind][lane] < 4)
      $display("ERROR edge %0d: lane %0d %s", edge_count, lane, what);
    grant_errors[kind][lane]++;
  endtask

  task automatic clock_error(int kind, int bank, string what);
    if (clock_reports[kind][bank] < 2)
      $display("ERROR edge %0d: bank %0d %s", edge_count, bank, what);
    clock_reports[kind][bank]++;
  endtask

  // Compare the macro edges of the last core edge, and the macro inputs half a cycle before it, with the
  // accesses due there
  // The bank-side registers change only at core edges, so their values at the falling edge are the ones that
  // the macro takes at the next rising edge.
  logic [BANKS-1:0]        input_ce = '0;
  logic [BANKS-1:0]        input_we = '0;
  logic [BANKS-1:0][7:0]   input_addr = '0;
  logic [BANKS-1:0][127:0] input_wd = '0;

  always @(negedge clk) begin
    logic [BANKS-1:0] access;
    int edges;
    access = fresh_due | written_due;
    if (checking && test_mode_due)
      test_cycles++;
    for (int b = 0; b < BANKS; b++) begin
      edges = macro_edges[b];
      macro_edges[b] = 0;
      if (!checking)
        continue;
      if (test_mode_due) begin
        if (edges == 0) begin
          test_unclocked[b]++;
          clock_error(2, b, "not clocked in test mode");
        end
        continue;
      end
      clock_edges[b] += edges;
      accesses[b] += longint'(access[b]);
      fresh_reads[b] += longint'(fresh_due[b]);
      suppressed_reads[b] += longint'(suppressed_due[b]);
      writes[b] += longint'(written_due[b]);
      if (!access[b] && edges > 0) begin
        idle_edges[b] += edges;
        clock_error(0, b, "clocked while idle");
      end
      if (access[b] && edges == 0) begin
        missed_accesses[b]++;
        clock_error(1, b, "missed an access");
      end
      if (access[b] && edges > 1) begin
        if (written_due[b]) begin
          repeated_writes[b]++;
          clock_error(4, b, $sformatf("written %0d times for one word", edges));
        end
        else begin
          repeated_reads[b]++;
          clock_error(3, b, $sformatf("read %0d times for one window", edges));
        end
      end

      // Check the kind, address and data of the access
      if (access[b] && edges > 0) begin
        if (input_ce[b] !== 1'b1 || input_we[b] !== written_due[b]) begin
          wrong_accesses[b]++;
          clock_error(5, b, $sformatf("%s due, macro inputs ce %b we %b", written_due[b] ? "write" : "read",
                                      input_ce[b], input_we[b]));
        end
        else if (input_addr[b] !== address_due[b]) begin
          wrong_accesses[b]++;
          clock_error(5, b, $sformatf("%s at address %0d, expected %0d", written_due[b] ? "written" : "read",
                                      input_addr[b], address_due[b]));
        end
        else if (written_due[b] && input_wd[b] !== data_due[b]) begin
          wrong_accesses[b]++;
          clock_error(5, b, $sformatf("written at address %0d with %h, expected %h", input_addr[b], input_wd[b],
                                      data_due[b]));
        end
      end
    end
    input_ce = macro_ce;
    input_we = macro_we;
    input_addr = macro_addr;
    input_wd = macro_wd;
  end

  // Report the totals of the edge checks and check that the traffic reached every case
  task automatic report_bank_clocks();
    longint total [10] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    longint unclocked = 0;
    for (int b = 0; b < BANKS; b++) begin
      $display("FIGURE bank_clock %0d edges %0d accesses %0d fresh_reads %0d suppressed_reads %0d writes %0d",
               b, clock_edges[b], accesses[b], fresh_reads[b], suppressed_reads[b], writes[b]);
      total[0] += clock_edges[b];
      total[1] += accesses[b];
      total[2] += fresh_reads[b];
      total[3] += suppressed_reads[b];
      total[4] += writes[b];
      total[5] += idle_edges[b];
      total[6] += missed_accesses[b];
      total[7] += repeated_reads[b];
      total[8] += repeated_writes[b];
      total[9] += wrong_accesses[b];
      unclocked += test_unclocked[b];
    end
    $display("FIGURE bank_clock_total edges %0d accesses %0d fresh_reads %0d suppressed_reads %0d writes %0d idle_edges %0d missed %0d reads_repeated %0d writes_repeated %0d wrong %0d",
             total[0], total[1], total[2], total[3], total[4], total[5], total[6], total[7], total[8], total[9]);
    $display("FIGURE bank_clock_test_mode cycles %0d unclocked %0d", test_cycles, unclocked);
    $display("tile_cache: longest run of suppressed reads %0d, fresh repeats after a write to the word %0d, to another word %0d, after a reset %0d",
             longest_run, repeats_after_write_same, repeats_after_write_other, repeats_after_reset);
    $display("tile_cache: suppressed reads in clamped windows %0d, in windows of two words %0d, writes beside a suppressed read %0d",
             clamped_suppressed, spanning_suppressed, writes_beside_repeats);

    for (int b = 0; b < BANKS; b++) begin
      if (idle_edges[b] > 0)
        fail($sformatf("bank %0d clocked while idle at %0d of %0d edges", b, idle_edges[b], clock_edges[b]));
      if (missed_accesses[b] > 0)
        fail($sformatf("bank %0d missed an access %0d times in %0d accesses", b, missed_accesses[b], accesses[b]));
      if (repeated_reads[b] > 0)
        fail($sformatf("bank %0d read more than once for one window %0d times in %0d reads", b, repeated_reads[b],
                       fresh_reads[b]));
      if (repeated_writes[b] > 0)
        fail($sformatf("bank %0d written more than once for one word %0d times in %0d writes", b,
                       repeated_writes[b], writes[b]));
      if (wrong_accesses[b] > 0)
        fail($sformatf("bank %0d accessed with the wrong kind, address or data %0d times in %0d accesses", b,
                       wrong_accesses[b], accesses[b]));
      if (test_unclocked[b] > 0)
        fail($sformatf("bank %0d not clocked in test mode in %0d of %0d cycles", b, test_unclocked[b], test_cycles));
      if (fresh_reads[b] == 0 || suppressed_reads[b] == 0 || writes[b] == 0)
        fail($sformatf("bank %0d saw %0d fresh reads, %0d suppressed reads and %0d writes, expected some of each", b,
                       fresh_reads[b], suppressed_reads[b], writes[b]));
    end
    if (test_cycles < 100)
      fail($sformatf("only %0d cycles in test mode", test_cycles));
    if (longest_run < 32)
      fail($sformatf("longest run of suppressed reads %0d, expected at least 32", longest_run));
    if (repeats_after_write_same == 0 || repeats_after_write_other == 0 || repeats_after_reset == 0)
      fail("no repeated read after a write to its word, after a write to another word, or after a reset");
    if (clamped_suppressed == 0 || spanning_suppressed == 0)
      fail("no suppressed read in a clamped window or in a window of two words");
    if (writes_beside_repeats == 0)
      fail("no write granted beside a suppressed read of its bank");
    for (int p = 0; p < LANES; p++) begin
      if (grant_errors[0][p] > 0)
        fail($sformatf("lane %0d granted %0d times on a bank whose macro the window reads", p, grant_errors[0][p]));
      if (grant_errors[1][p] > 0)
        fail($sformatf("lane %0d held %0d times on a bank whose macro no window reads", p, grant_errors[1][p]));
    end
  endtask

  // Drive the lane heads half a cycle after each edge
  // An idle lane carries a random address, or idle_address while idle_address_set is on. The spare bits of
  // every word are random, so a macro write that keeps them shows.
  bit          idle_address_set = 0;
  logic [7:0]  idle_address [LANES];

  always @(negedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      wr_valid[p] = lane_queue[p].size() > 0;
      if (wr_valid[p]) begin
        wr_row_phase[2 * p +: 2] = lane_queue[p][0].row_phase;
        wr_addr[8 * p +: 8] = lane_queue[p][0].address;
        wr_data[128 * p +: 128] = lane_queue[p][0].data;
      end
      else begin
        wr_row_phase[2 * p +: 2] = 2'(next_random());
        wr_addr[8 * p +: 8] = idle_address_set ? idle_address[p] : 8'(next_random());
        wr_data[128 * p +: 128] = random_word();
      end
    end
  end

  // Queue one cache word of a tile on the lane of its word phase
  task automatic queue_word(int slot, int row, int w, int generation);
    write_t entry;
    logic [127:0] word;
    word = random_word();
    for (int lane = 0; lane < 12; lane++)
      word[sample_bit(lane) +: 10] = fill_sample(slot, generation, row, 12 * w + lane);
    entry.row_phase = 2'(row % 4);
    entry.address = column_address(slot, row, 12 * w);
    entry.data = word;
    entry.slot = 5'(slot);
    entry.row = 4'(row);
    entry.word = 2'(w);
    lane_queue[w % 2].push_back(entry);
  endtask

  // Queue a whole tile for a slot, row by row
  task automatic fill_slot(int slot, int generation);
    for (int row = 0; row < 16; row++)
      for (int w = 0; w < 4; w++)
        queue_word(slot, row, w, generation);
  endtask

  function automatic bit lanes_empty();
    return lane_queue[0].size() + lane_queue[1].size() == 0;
  endfunction

  task automatic wait_writes();
    while (!lanes_empty())
      @(posedge clk);
    @(posedge clk);
  endtask

  task automatic issue_window(window_t window);
    @(negedge clk);
    issue = window;
    issue_valid = 1;
    @(negedge clk);
    issue_valid = 0;
    issue = window_t'(next_random());
  endtask

  function automatic window_t random_window(logic [31:0] allowed_slots);
    window_t window;
    int pick [4];
    for (int i = 0; i < 4; i++) begin
      do
        pick[i] = random_below(SLOTS);
      while (!allowed_slots[pick[i]]);
    end
    window.slot_tl = 5'(pick[0]);
    window.slot_tr = 5'(pick[1]);
    window.slot_bl = 5'(pick[2]);
    window.slot_br = 5'(pick[3]);
    window.col = 6'(random_below(48));
    window.row_mode = random_below(4) == 0 ? 3'(1 + random_below(4)) : 3'd0;
    window.row_base = clamp_row_base(window.row_mode, 4'(random_below(16)));
    window.fx = 6'(random_below(64));
    window.fy = 6'(random_below(64));
    return window;
  endfunction

  function automatic logic [3:0] clamp_row_base(logic [2:0] mode, logic [3:0] base);
    case (mode)
      3'd0: return base;
      3'd3: return 4'd13;
      3'd4: return 4'd14;
      default: return 4'd0;
    endcase
  endfunction

  // Latency of each bank from one window alone
  task automatic measure_window(window_t window, output int arrival);
    window_t background;
    logic [159:0] expected;
    logic [159:0] previous;
    int found [16];
    int reference;
    bit differs;
    expected = expected_window(window);

    // Read a window of other samples first, so that each bank's arrival shows
    for (int tries = 0; tries < 64; tries++) begin
      background = window;
      background.slot_tl = 5'(random_below(SLOTS));
      background.slot_tr = background.slot_tl;
      background.slot_bl = background.slot_tl;
      background.slot_br = background.slot_tl;
      previous = expected_window(background);
      differs = 1;
      for (int i = 0; i < 16; i++)
        if (previous[10 * i +: 10] == expected[10 * i +: 10])
          differs = 0;
      if (differs)
        break;
    end
    issue_window(background);
    repeat (10) @(posedge clk);

    issue_window(window);
    for (int i = 0; i < 16; i++)
      found[i] = -1;
    arrival = -1;
    for (int step = 1; step <= 8; step++) begin
      @(posedge clk);
      for (int i = 0; i < 16; i++)
        if (found[i] < 0 && out_window[10 * i +: 10] == expected[10 * i +: 10])
          found[i] = step - 1;
    end

    // Compare every sample with the first one that arrived
    reference = 0;
    while (reference < 15 && found[reference] < 0)
      reference++;
    for (int k = 0; k < 4; k++) begin
      for (int l = 0; l < 4; l++) begin
        int bank = sample_bank(window, k, l);
        int seen = found[4 * k + l];
        if (seen < 0) begin
          fail($sformatf("sample %0d %0d (bank %0d) never arrived", k, l, bank));
          continue;
        end
        if (seen < bank_latency_min[bank])
          bank_latency_min[bank] = seen;
        if (seen > bank_latency_max[bank])
          bank_latency_max[bank] = seen;
        if (seen != found[reference])
          fail($sformatf("bank %0d arrives after %0d cycles, bank %0d after %0d", bank, seen,
                         sample_bank(window, reference / 4, reference % 4), found[reference]));
      end
    end
    arrival = found[reference];
  endtask

  // Beats of the fill of one slot through the fill engine, and the cache words each must write
  logic [9:0]   engine_contents [16][48];
  logic [127:0] engine_word_expected [int];
  string        engine_word_name [int];
  int           engine_word_writes [int];
  int           engine_beats_sent = 0;

  // Send the next read beat of the fill into the fill engine
  task automatic send_engine_beat();
    int row = engine_beats_sent / 2;
    int half = engine_beats_sent % 2;
    int key;
    @(negedge clk);
    engine_rvalid = 1;
    engine_rdata = {next_random(), next_random(), next_random(), next_random()};
    for (int p = 0; p < LANES; p++) begin
      key = 256 * (2 * (row % 4) + p) + int'(column_address(FILL_SLOT, row, 24 * half));
      engine_word_expected[key] = stored_word(engine_rdata[128 * p +: 128]);
      engine_word_name[key] = $sformatf("beat %0d (row %0d, half %0d) word %0d", engine_beats_sent, row, half,
                                        2 * half + p);
      engine_word_writes[key] = 0;
    end
    for (int i = 0; i < 24; i++)
      engine_contents[row][24 * half + i] = engine_rdata[64 * (i / 6) + 10 * (i % 6) +: 10];
    engine_beats_sent++;
    do
      @(posedge clk);
    while (!engine_rready);
    @(negedge clk);
    engine_rvalid = 0;
  endtask

  // Note the engine's report of the filled slot
  bit engine_filled = 0;

  always @(posedge clk)
    if (engine_filled_valid && engine_filled_slot == 5'(FILL_SLOT))
      engine_filled = 1;

  // Writes at the macros of the fill engine's cache, each checked against the word of its beat
  logic [BANKS-1:0]        engine_macro_clk;
  logic [BANKS-1:0]        engine_macro_ce;
  logic [BANKS-1:0]        engine_macro_we;
  logic [BANKS-1:0][7:0]   engine_macro_addr;
  logic [BANKS-1:0][127:0] engine_macro_wd;
  logic [BANKS-1:0]        engine_macro_clk_last = '0;
  int                      engine_macro_edges [BANKS];
  logic [BANKS-1:0]        engine_input_write = '0;
  logic [BANKS-1:0][7:0]   engine_input_addr = '0;
  logic [BANKS-1:0][127:0] engine_input_wd = '0;
  int                      engine_write_errors = 0;
  bit                      engine_ordered = 0;

  assign engine_macro_clk = {u_engine_cache.u_bank7.u_ram.clk, u_engine_cache.u_bank6.u_ram.clk,
                             u_engine_cache.u_bank5.u_ram.clk, u_engine_cache.u_bank4.u_ram.clk,
                             u_engine_cache.u_bank3.u_ram.clk, u_engine_cache.u_bank2.u_ram.clk,
                             u_engine_cache.u_bank1.u_ram.clk, u_engine_cache.u_bank0.u_ram.clk};
  assign engine_macro_ce = {u_engine_cache.u_bank7.u_ram.ce_in, u_engine_cache.u_bank6.u_ram.ce_in,
                            u_engine_cache.u_bank5.u_ram.ce_in, u_engine_cache.u_bank4.u_ram.ce_in,
                            u_engine_cache.u_bank3.u_ram.ce_in, u_engine_cache.u_bank2.u_ram.ce_in,
                            u_engine_cache.u_bank1.u_ram.ce_in, u_engine_cache.u_bank0.u_ram.ce_in};
  assign engine_macro_we = {u_engine_cache.u_bank7.u_ram.we_in, u_engine_cache.u_bank6.u_ram.we_in,
                            u_engine_cache.u_bank5.u_ram.we_in, u_engine_cache.u_bank4.u_ram.we_in,
                            u_engine_cache.u_bank3.u_ram.we_in, u_engine_cache.u_bank2.u_ram.we_in,
                            u_engine_cache.u_bank1.u_ram.we_in, u_engine_cache.u_bank0.u_ram.we_in};
  assign engine_macro_addr = {u_engine_cache.u_bank7.u_ram.addr_in, u_engine_cache.u_bank6.u_ram.addr_in,
                              u_engine_cache.u_bank5.u_ram.addr_in, u_engine_cache.u_bank4.u_ram.addr_in,
                              u_engine_cache.u_bank3.u_ram.addr_in, u_engine_cache.u_bank2.u_ram.addr_in,
                              u_engine_cache.u_bank1.u_ram.addr_in, u_engine_cache.u_bank0.u_ram.addr_in};
  assign engine_macro_wd = {u_engine_cache.u_bank7.u_ram.wd_in, u_engine_cache.u_bank6.u_ram.wd_in,
                            u_engine_cache.u_bank5.u_ram.wd_in, u_engine_cache.u_bank4.u_ram.wd_in,
                            u_engine_cache.u_bank3.u_ram.wd_in, u_engine_cache.u_bank2.u_ram.wd_in,
                            u_engine_cache.u_bank1.u_ram.wd_in, u_engine_cache.u_bank0.u_ram.wd_in};

  initial
    for (int b = 0; b < BANKS; b++)
      engine_macro_edges[b] = 0;

  always @(engine_macro_clk) begin
    for (int b = 0; b < BANKS; b++)
      if (engine_macro_clk[b] === 1'b1 && engine_macro_clk_last[b] !== 1'b1)
        engine_macro_edges[b]++;
    engine_macro_clk_last = engine_macro_clk;
  end

  task automatic engine_write_error(string message);
    if (engine_write_errors < 8)
      $display("ERROR edge %0d: %s", edge_count, message);
    engine_write_errors++;
  endtask

  always @(negedge clk) begin
    int key;
    for (int b = 0; b < BANKS; b++) begin
      if (engine_macro_edges[b] > 0 && engine_input_write[b] === 1'b1 && !engine_rst) begin
        key = 256 * b + int'(engine_input_addr[b]);
        if (engine_macro_edges[b] > 1)
          engine_write_error($sformatf("fill engine cache: bank %0d written %0d times for one word",
                                       b, engine_macro_edges[b]));
        if (engine_ordered)
          check_lane_write(b, engine_input_addr[b], engine_input_wd[b]);
        else if (!engine_word_expected.exists(key))
          engine_write_error($sformatf("fill engine cache: bank %0d written at address %0d, where no beat word goes",
                                       b, engine_input_addr[b]));
        else if (engine_input_wd[b] !== engine_word_expected[key])
          engine_write_error($sformatf("fill engine cache: bank %0d address %0d written with %h, expected %s %h", b,
                                       engine_input_addr[b], engine_input_wd[b], engine_word_name[key],
                                       engine_word_expected[key]));
        else if (engine_word_writes[key]++ > 0)
          engine_write_error($sformatf("fill engine cache: %s written again to bank %0d address %0d",
                                       engine_word_name[key], b, engine_input_addr[b]));
      end
      engine_macro_edges[b] = 0;
    end
    engine_input_write = engine_macro_ce & engine_macro_we;
    engine_input_addr = engine_macro_addr;
    engine_input_wd = engine_macro_wd;
  end

  // Windows of the filled slot through the request queue and the fill engine's cache
  bit           engine_readback = 0;
  logic [159:0] engine_expected [$];
  int           engine_windows_checked = 0;

  function automatic logic [159:0] engine_expected_window(window_t window);
    logic [159:0] samples = 0;
    bit bottom;
    bit right;
    for (int k = 0; k < 4; k++)
      for (int l = 0; l < 4; l++)
        samples[(4 * k + l) * 10 +: 10] = engine_contents[window_row(window, k, bottom)][window_column(window, l, right)];
    return samples;
  endfunction

  always @(posedge clk) begin
    if (engine_readback) begin
      if (engine_out_valid) begin
        if (engine_expected.size() == 0)
          fail("fill engine cache: a window came out with none issued");
        else if (engine_out_window !== engine_expected.pop_front())
          fail($sformatf("fill engine cache: window %0d of the filled slot differs: %h", engine_windows_checked,
                         engine_out_window));
        engine_windows_checked++;
      end
      if (queue_issue_valid)
        engine_expected.push_back(engine_expected_window(queue_issue));
    end
  end

  // Check that the fill wrote each word of every beat exactly once, then read the slot back
  task automatic check_engine_fill();
    window_t window;
    foreach (engine_word_expected[key])
      if (engine_word_writes[key] != 1)
        engine_write_error($sformatf("fill engine cache: %s written %0d times to bank %0d address %0d",
                                     engine_word_name[key], engine_word_writes[key], key / 256, key % 256));
    if (engine_word_expected.size() != 64)
      fail($sformatf("fill engine cache: %0d words expected from the fill, not 64", engine_word_expected.size()));
    $display("tile_cache: fill engine wrote %0d words of %0d beats, %0d write errors", engine_word_expected.size(),
             engine_beats_sent, engine_write_errors);
    if (engine_write_errors > 0)
      fail($sformatf("fill engine cache: %0d write errors in the fill of %0d beats", engine_write_errors,
                     engine_beats_sent));

    engine_readback = 1;
    for (int n = 0; n < 200; n++) begin
      @(negedge clk);
      window = random_window(32'h1 << FILL_SLOT);
      window.col = 6'(n < 48 ? n : random_below(48));
      queue_window = window;
      queue_win_valid = 1;
    end
    @(negedge clk);
    queue_win_valid = 0;
    repeat (20) @(posedge clk);
    engine_readback = 0;
    if (engine_expected.size() != 0 || engine_windows_checked < 200)
      fail($sformatf("fill engine cache: %0d windows checked, %0d never came out", engine_windows_checked,
                     engine_expected.size()));
    $display("tile_cache: fill engine cache read back in %0d windows", engine_windows_checked);
  endtask

  // Windows read the banks of one lane in every cycle while a fill word waits for its bank there
  // They alternate between two row groups, so that every read takes the macro.
  // The word waits from edge first_wait on. After it has waited 8 cycles the issue must pause for one cycle,
  // at edge first_wait + 8, and the word is written at first_wait + 9. The filter input misses one window
  // there, latency + 1 edges after the pause.
  task automatic check_issue_pause(int lane);
    window_t window;
    int first_wait = -1;
    int pause = -1;
    int grant = -1;
    int gap;
    pause_issue.delete();
    pause_waiting.delete();
    pause_granted.delete();
    pause_out.delete();
    pause_lane = lane;
    pause_recording = 1;

    // Stream windows on the lane's banks and send one beat into them
    fork
      begin
        for (int n = 0; n < 40; n++) begin
          @(negedge clk);
          window = random_window(32'h0000_0004);
          window.col = 6'(12 * lane + random_below(9));
          window.row_mode = 0;
          window.row_base = 4'(4 * (n % 2));
          queue_window = window;
          queue_win_valid = 1;
        end
        @(negedge clk);
        queue_win_valid = 0;
      end
      begin
        repeat (12) @(posedge clk);
        send_engine_beat();
      end
    join
    repeat (40) @(posedge clk);
    pause_recording = 0;

    // Find the first wait, the grant and the first edge without an issue
    foreach (pause_waiting[e])
      if (pause_waiting[e]) begin
        first_wait = e;
        break;
      end
    if (first_wait < 0) begin
      fail($sformatf("pause, lane %0d: the fill word never waited for its bank", lane));
      return;
    end
    for (int e = first_wait; e < pause_granted.size(); e++)
      if (pause_granted[e]) begin
        grant = e;
        break;
      end
    for (int e = first_wait; e < pause_issue.size(); e++)
      if (!pause_issue[e]) begin
        pause = e;
        break;
      end

    // Compare them with the pause rule
    if (first_wait < 2 || !pause_issue[first_wait - 1])
      fail($sformatf("pause, lane %0d: no window issued as the fill word arrived", lane));
    if (pause < 0)
      fail($sformatf("pause, lane %0d: the issue never paused", lane));
    else if (pause != first_wait + 8)
      fail($sformatf("pause, lane %0d: the issue paused %0d cycles after the fill word began to wait, expected 8",
                     lane, pause - first_wait));
    else if (!pause_issue[pause + 1])
      fail($sformatf("pause, lane %0d: the issue paused for more than one cycle", lane));
    if (grant < 0)
      fail($sformatf("pause, lane %0d: the fill word was never written", lane));
    else if (grant != first_wait + 9)
      fail($sformatf("pause, lane %0d: the fill word was written after waiting %0d cycles, expected 9", lane,
                     grant - first_wait));
    gap = pause + latency + 1;
    if (pause >= 0 && (gap + 1 >= pause_out.size() || pause_out[gap] || !pause_out[gap - 1] || !pause_out[gap + 1]))
      fail($sformatf("pause, lane %0d: no one-cycle gap at the filter input %0d edges after the pause", lane,
                     latency + 1));
    $display("tile_cache: lane %0d word waited from edge %0d, issue paused at %0d, word written at %0d", lane,
             first_wait, pause, grant);
  endtask

  // Fills through the fill engine under AXI back-pressure
  // The bench is the AXI slave here. Every accepted beat queues its two cache words on their lanes, and each
  // write at the engine cache's macros must be the oldest word of its lane, so a beat that is lost, repeated or
  // reordered on its way through the engine shows at the next write of its lane.
  localparam int AR_ALWAYS = 0;
  localparam int AR_TOGGLE = 1;
  localparam int AR_LONG_LOW = 2;
  localparam int AR_MIXED = 3;

  typedef struct packed {
    logic [3:0]  row;
    logic        half;
    logic [31:0] ready_edge;
  } beat_t;

  bit          slave_on = 0;
  int          ar_mode = AR_ALWAYS;
  int          ar_low_left = 0;
  int          ar_high_left = 0;
  int          gap_percent = 0;
  int          long_gap_percent = 0;
  int          error_percent = 0;
  int          gap_left = 0;
  bit          beat_shown = 0;
  bit          ar_waiting = 0;
  logic [4:0]  ar_waiting_id = 0;
  logic [39:0] ar_waiting_addr = 0;
  int          fill_order [$];
  bit          slot_busy [SLOTS];
  bit          slot_started [SLOTS];
  int          slot_tc [SLOTS];
  int          slot_tr [SLOTS];
  int          slot_rows [SLOTS];
  int          slot_beats [SLOTS];
  int          slot_words [SLOTS];
  beat_t       slot_pending [SLOTS][$];
  write_t      lane_words [LANES][$];

  // Counts of one case and of all cases
  int          case_fills = 0;
  int          case_beats = 0;
  int          case_words = 0;
  int          case_error_beats = 0;
  int          case_decode_beats = 0;
  int          case_error_flags = 0;
  int          case_decode_flags = 0;
  int          ar_wait_cycles = 0;
  int          ar_wait_run = 0;
  int          ar_wait_longest = 0;
  int          r_gap_cycles = 0;
  int          r_gap_run = 0;
  int          r_gap_longest = 0;
  int          r_stall_cycles = 0;
  int          r_stall_longest = 0;
  int          r_stall_run = 0;
  longint      total_figures [9] = '{0, 0, 0, 0, 0, 0, 0, 0, 0};

  initial
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = 0;
      slot_started[s] = 0;
    end

  function automatic logic [39:0] burst_address(int slot, int row);
    logic [33:0] units = engine_base + 34'(engine_stride) * 34'(16 * slot_tr[slot] + row) + 34'(slot_tc[slot]);
    return {units, 6'd0};
  endfunction

  // Take a burst, which must be the next row of its slot's fill, and the first row only for the oldest
  // requested fill that has not started
  task automatic take_burst();
    int slot = int'(engine_arid);
    int row;
    logic [39:0] expected;
    beat_t beat;
    if (!slot_busy[slot]) begin
      fail($sformatf("fill engine AR: id %0d addr %h with no fill of that slot requested", slot, engine_araddr));
      return;
    end
    if (!slot_started[slot]) begin
      if (fill_order.size() > 0 && fill_order[0] != slot)
        fail($sformatf("fill engine AR: the fill of slot %0d started before the fill of slot %0d, requested earlier",
                       slot, fill_order[0]));
      foreach (fill_order[i])
        if (fill_order[i] == slot) begin
          fill_order.delete(i);
          break;
        end
      slot_started[slot] = 1;
    end
    row = slot_rows[slot];
    if (row >= 16) begin
      fail($sformatf("fill engine AR: id %0d addr %h, a 17th burst in one fill", slot, engine_araddr));
      return;
    end
    expected = burst_address(slot, row);
    if (engine_araddr !== expected)
      fail($sformatf("fill engine AR: id %0d row %0d of tile (%0d, %0d): axi_araddr %h, expected %h", slot, row,
                     slot_tc[slot], slot_tr[slot], engine_araddr, expected));
    for (int half = 0; half < 2; half++) begin
      beat.row = 4'(row);
      beat.half = 1'(half);
      beat.ready_edge = 32'(edge_count + 2 + random_below(40));
      slot_pending[slot].push_back(beat);
    end
    slot_rows[slot]++;
  endtask

  // Take the shown beat and queue its two words, zeros for an error response
  task automatic take_beat();
    int slot = int'(engine_rid);
    beat_t beat;
    write_t word;
    if (slot_pending[slot].size() == 0) begin
      fail($sformatf("fill engine R: a beat of id %0d taken with no burst of that id", slot));
      return;
    end
    beat = slot_pending[slot].pop_front();
    for (int p = 0; p < LANES; p++) begin
      word.row_phase = 2'(beat.row % 4);
      word.address = 8'(8 * slot + 2 * (beat.row / 4) + beat.half);
      word.data = engine_rresp[1] ? '0 : stored_word(engine_rdata[128 * p +: 128]);
      word.slot = 5'(slot);
      word.row = beat.row;
      word.word = 2'(2 * beat.half + p);
      lane_words[p].push_back(word);
    end
    slot_beats[slot]++;
    case_beats++;
    case_error_beats += int'(engine_rresp[1]);
    case_decode_beats += int'(engine_rresp == 2'd3);
  endtask

  // Compare a write at the engine cache's macros with the oldest word of its lane
  task automatic check_lane_write(int bank, logic [7:0] address, logic [127:0] data);
    int lane = bank % 2;
    write_t word;
    if (lane_words[lane].size() == 0) begin
      fail($sformatf("fill engine lane %0d: bank %0d address %0d written with no beat word due", lane, bank,
                     address));
      return;
    end
    word = lane_words[lane].pop_front();
    if (2 * int'(word.row_phase) + lane != bank || word.address != address || word.data !== data)
      fail($sformatf({"fill engine lane %0d: bank %0d address %0d written with %h, expected slot %0d row %0d word ",
                      "%0d at bank %0d address %0d with %h"}, lane, bank, address, data, word.slot, word.row,
                     word.word, 2 * int'(word.row_phase) + lane, word.address, word.data));
    else
      case_words++;
  endtask

  // A fill is reported once all 16 bursts, 32 beats and 64 words of it have gone through
  task automatic check_filled(int slot);
    if (!slot_busy[slot]) begin
      fail($sformatf("fill engine: slot %0d reported filled with no fill under way", slot));
      return;
    end
    if (slot_rows[slot] != 16 || slot_beats[slot] != 32 || slot_words[slot] != 64)
      fail($sformatf("fill engine: slot %0d reported filled after %0d bursts, %0d beats and %0d words, expected 16, 32 and 64",
                     slot, slot_rows[slot], slot_beats[slot], slot_words[slot]));
    slot_busy[slot] = 0;
    slot_started[slot] = 0;
    case_fills++;
  endtask

  // Slave side at each edge: the address hold, the handshakes, the grants and the fill reports
  always @(posedge clk) begin
    if (slave_on) begin
      if (ar_waiting && (engine_arvalid !== 1'b1 || engine_arid !== ar_waiting_id || engine_araddr !== ar_waiting_addr))
        fail($sformatf("fill engine AR: id %0d addr %h changed or withdrawn before axi_arready, now arvalid %b id %0d addr %h",
                       ar_waiting_id, ar_waiting_addr, engine_arvalid, engine_arid, engine_araddr));
      if (engine_arvalid === 1'b1 && engine_arready)
        take_burst();
      ar_waiting = engine_arvalid === 1'b1 && !engine_arready;
      ar_waiting_id = engine_arid;
      ar_waiting_addr = engine_araddr;
      ar_wait_cycles += int'(ar_waiting);
      ar_wait_run = ar_waiting ? ar_wait_run + 1 : 0;
      if (ar_wait_run > ar_wait_longest)
        ar_wait_longest = ar_wait_run;

      if (engine_rvalid && engine_rready === 1'b1) begin
        take_beat();
        beat_shown = 0;
      end
      r_stall_run = engine_rvalid && engine_rready !== 1'b1 ? r_stall_run + 1 : 0;
      r_stall_cycles += int'(r_stall_run > 0);
      if (r_stall_run > r_stall_longest)
        r_stall_longest = r_stall_run;

      for (int p = 0; p < LANES; p++)
        if (engine_wr_valid[p] && engine_wr_grant[p])
          slot_words[engine_wr_addr[8 * p + 3 +: 5]]++;
      if (engine_filled_valid)
        check_filled(int'(engine_filled_slot));
      case_error_flags += int'(engine_axi_error === 1'b1);
      case_decode_flags += int'(engine_decode_error === 1'b1);
    end
  end

  // Drive axi_arready and show the next beat half a cycle after each edge
  // A toggling axi_arready skips a toggle now and then, because a fill engine that leaves an idle cycle between
  // bursts would otherwise lock to its phase and never wait. A shown beat stays until it is taken, and a beat
  // that is due but held back counts as a gap cycle.
  always @(negedge clk) begin
    int due [$];
    int slot;
    beat_t beat;
    if (slave_on) begin
      case (ar_mode)
        AR_ALWAYS: engine_arready = 1;
        AR_TOGGLE: begin
          if (ar_high_left > 0) begin
            engine_arready = !engine_arready;
            ar_high_left--;
          end
          else begin
            ar_high_left = 2 + random_below(12);
          end
        end
        default: begin
          if (ar_low_left > 0) begin
            engine_arready = 0;
            ar_low_left--;
          end
          else if (ar_high_left > 0) begin
            engine_arready = ar_mode == AR_LONG_LOW || random_below(2) == 0;
            ar_high_left--;
          end
          else begin
            engine_arready = 0;
            ar_low_left = 50 + random_below(350);
            ar_high_left = ar_mode == AR_LONG_LOW ? 1 + random_below(30) : 20 + random_below(200);
          end
        end
      endcase

      if (!beat_shown) begin
        due.delete();
        for (int s = 0; s < SLOTS; s++)
          if (slot_pending[s].size() > 0 && slot_pending[s][0].ready_edge <= edge_count)
            due.push_back(s);
        if (due.size() > 0 && gap_left == 0) begin
          if (random_below(1000) < 10 * long_gap_percent)
            gap_left = 100 + random_below(300);
          else if (random_below(100) < gap_percent)
            gap_left = 1 + random_below(4);
        end
        if (due.size() > 0 && gap_left == 0) begin
          slot = due[random_below(due.size())];
          beat = slot_pending[slot][0];
          engine_rvalid = 1;
          engine_rid = 5'(slot);
          engine_rdata = {next_random(), next_random(), next_random(), next_random()};
          engine_rresp = random_below(100) < error_percent ? 2'(2 + random_below(2)) : 2'd0;
          engine_rlast = beat.half;
          beat_shown = 1;
        end
        else begin
          engine_rvalid = 0;
          engine_rid = 5'(next_random());
          engine_rdata = {next_random(), next_random(), next_random(), next_random()};
          engine_rresp = 2'(next_random());
          engine_rlast = 1'(next_random());
        end
        r_gap_run = due.size() > 0 && gap_left > 0 ? r_gap_run + 1 : 0;
        r_gap_cycles += int'(r_gap_run > 0);
        if (r_gap_run > r_gap_longest)
          r_gap_longest = r_gap_run;
        if (gap_left > 0)
          gap_left--;
      end
    end
  end

  // Request a fill of a free slot at a random tile
  task automatic request_fill();
    int slot;
    do
      slot = random_below(SLOTS);
    while (slot_busy[slot] || slot == FILL_SLOT);
    @(negedge clk);
    engine_fill_slot = 5'(slot);
    engine_fill_tc = 8'(random_below(160));
    engine_fill_tr = 8'(random_below(240));
    engine_fill_valid = 1;
    do
      @(posedge clk);
    while (!engine_fill_ready);
    slot_busy[slot] = 1;
    slot_started[slot] = 0;
    slot_tc[slot] = int'(engine_fill_tc);
    slot_tr[slot] = int'(engine_fill_tr);
    slot_rows[slot] = 0;
    slot_beats[slot] = 0;
    slot_words[slot] = 0;
    fill_order.push_back(slot);
    @(negedge clk);
    engine_fill_valid = 0;
  endtask

  function automatic int busy_slots();
    int count = 0;
    foreach (slot_busy[s])
      count += int'(slot_busy[s]);
    return count;
  endfunction

  // Run fills under one kind of back-pressure, with windows reading the engine cache in every cycle when
  // reads is set, and check that each kind of stall occurred
  task automatic fill_case(string name, int fills, int concurrent, int mode, int gaps, int long_gaps, bit reads);
    window_t window;
    bit requesting = 1;
    int wait_cycles;
    $display("tile_cache: fills under back-pressure, %s", name);
    case_fills = 0;
    case_beats = 0;
    case_words = 0;
    case_error_beats = 0;
    case_decode_beats = 0;
    case_error_flags = 0;
    case_decode_flags = 0;
    ar_wait_cycles = 0;
    ar_wait_longest = 0;
    ar_wait_run = 0;
    r_gap_cycles = 0;
    r_gap_longest = 0;
    r_gap_run = 0;
    r_stall_cycles = 0;
    r_stall_longest = 0;
    r_stall_run = 0;
    ar_mode = mode;
    ar_low_left = 0;
    ar_high_left = 0;
    gap_percent = gaps;
    long_gap_percent = long_gaps;
    error_percent = 5;
    gap_left = 0;
    engine_base = {next_random(), next_random()} >> 30;
    engine_stride = 16'(160 + random_below(200));
    @(negedge clk);
    slave_on = 1;
    engine_ordered = 1;

    fork
      begin
        for (int i = 0; i < fills; i++) begin
          while (busy_slots() >= concurrent)
            @(posedge clk);
          request_fill();
          repeat (random_below(24)) @(posedge clk);
        end
        requesting = 0;
      end
      begin
        while (reads && (requesting || busy_slots() > 0)) begin
          @(negedge clk);
          window = random_window(32'hffff_fffd);
          window.row_mode = 0;
          queue_window = window;
          queue_win_valid = 1;
        end
        @(negedge clk);
        queue_win_valid = 0;
      end
    join
    for (wait_cycles = 0; wait_cycles < 40000 && busy_slots() > 0; wait_cycles++)
      @(posedge clk);
    repeat (20) @(posedge clk);
    @(negedge clk);
    slave_on = 0;
    engine_ordered = 0;
    engine_arready = 1;
    engine_rvalid = 0;

    // Every fill reported, every beat written and every error response flagged
    if (busy_slots() > 0)
      fail($sformatf("fill engine: %0d of %0d fills never reported filled (%s)", busy_slots(), fills, name));
    for (int p = 0; p < LANES; p++)
      if (lane_words[p].size() > 0)
        fail($sformatf("fill engine lane %0d: %0d words of accepted beats never written (%s)", p,
                       lane_words[p].size(), name));
    if (case_words != 2 * case_beats || case_beats != 32 * fills)
      fail($sformatf("fill engine: %0d beats and %0d words written in %0d fills (%s)", case_beats, case_words, fills,
                     name));
    if (case_error_flags != case_error_beats || case_decode_flags != case_decode_beats)
      fail($sformatf("fill engine: %0d error and %0d DECERR flags for %0d error and %0d DECERR beats (%s)",
                     case_error_flags, case_decode_flags, case_error_beats, case_decode_beats, name));

    // The stall that the case is for must have occurred
    if ((mode == AR_TOGGLE || mode == AR_MIXED) && ar_wait_cycles == 0)
      fail($sformatf("fill engine: no cycle with axi_arvalid waiting for axi_arready (%s)", name));
    if ((mode == AR_LONG_LOW || mode == AR_MIXED) && ar_wait_longest < 50)
      fail($sformatf("fill engine: axi_arvalid waited at most %0d cycles, expected 50 (%s)", ar_wait_longest, name));
    if (gaps > 0 && r_gap_cycles == 0)
      fail($sformatf("fill engine: no gap in axi_rvalid (%s)", name));
    if (long_gaps > 0 && r_gap_longest < 100)
      fail($sformatf("fill engine: longest gap in axi_rvalid %0d cycles, expected 100 (%s)", r_gap_longest, name));
    if (reads && r_stall_cycles == 0)
      fail($sformatf("fill engine: axi_rready never low under a beat (%s)", name));

    $display("tile_cache: %0d fills, %0d beats, %0d words in order, %0d error beats; arvalid waited %0d cycles, longest %0d; rvalid gaps %0d cycles, longest %0d; rready low under a beat %0d cycles, longest %0d",
             case_fills, case_beats, case_words, case_error_beats, ar_wait_cycles, ar_wait_longest, r_gap_cycles,
             r_gap_longest, r_stall_cycles, r_stall_longest);
    total_figures[0] += case_fills;
    total_figures[1] += case_beats;
    total_figures[2] += case_words;
    total_figures[3] += ar_wait_cycles;
    total_figures[4] = ar_wait_longest > total_figures[4] ? ar_wait_longest : total_figures[4];
    total_figures[5] += r_gap_cycles;
    total_figures[6] = r_gap_longest > total_figures[6] ? r_gap_longest : total_figures[6];
    total_figures[7] += r_stall_cycles;
    total_figures[8] = r_stall_longest > total_figures[8] ? r_stall_longest : total_figures[8];
    repeat (10) @(posedge clk);
  endtask

  task automatic fill_backpressure();
    fill_case("axi_rvalid with random gaps", 12, 4, AR_ALWAYS, 40, 0, 0);
    fill_case("axi_rvalid with long gaps", 8, 4, AR_ALWAYS, 20, 3, 0);
    fill_case("axi_arready toggling every cycle", 12, 6, AR_TOGGLE, 0, 0, 0);
    fill_case("axi_arready held low for long runs", 8, 4, AR_LONG_LOW, 0, 0, 0);
    fill_case("axi_rready low under back-to-back beats", 8, 6, AR_ALWAYS, 0, 0, 1);
    fill_case("all of them with axi_rready low", 16, 6, AR_MIXED, 30, 2, 1);
    $display("FIGURE fill_backpressure fills %0d beats %0d words %0d ar_wait_cycles %0d longest %0d r_gap_cycles %0d longest %0d r_stall_cycles %0d longest %0d",
             total_figures[0], total_figures[1], total_figures[2], total_figures[3], total_figures[4],
             total_figures[5], total_figures[6], total_figures[7], total_figures[8]);
  endtask

  task automatic stream_windows(int count, logic [31:0] allowed_slots, int duty);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      if (random_below(100) < duty) begin
        issue = random_window(allowed_slots);
        issue_valid = 1;
      end
      else begin
        issue_valid = 0;
        issue = window_t'(next_random());
      end
    end
    @(negedge clk);
    issue_valid = 0;
  endtask

  // Issue one window in every cycle, with a new fx and fy each time
  task automatic repeat_window(window_t window, int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      issue = window;
      issue.fx = 6'(random_below(64));
      issue.fy = 6'(random_below(64));
      issue_valid = 1;
    end
    @(negedge clk);
    issue_valid = 0;
    issue = window_t'(next_random());
  endtask

  // Write the word of a window's first sample, or another word of its bank, while the window repeats
  task automatic write_between_repeats(window_t window, bit same_word);
    bit bottom;
    bit right;
    int row = window_row(window, 0, bottom);
    int column = window_column(window, 0, right);
    int slot = window_slot(window, bottom, right);
    if (!same_word)
      row = (row + 4) % 16;
    repeat_window(window, 4);
    queue_word(slot, row, column / 12, generation_next++);
    repeat_window(window, 8);
    wait_writes();
    repeat_window(window, 4);
  endtask

  // Read a window, leave its banks idle for a cycle, then read the same place in another slot
  // In the idle cycle every lane carries the word address that the second window reads on it, so a bank whose
  // address register loads without an access takes the second read for a repeat of the first.
  task automatic idle_between_reads(int column);
    window_t first = random_window(32'hffff_ffff);
    window_t second;
    logic [BANKS-1:0][7:0] address;
    first.row_mode = 0;
    first.row_base = 0;
    first.col = 6'(column);
    first.slot_tr = first.slot_tl;
    first.slot_bl = first.slot_tl;
    first.slot_br = first.slot_tl;
    second = first;
    second.slot_tl = 5'((int'(first.slot_tl) + 1 + random_below(SLOTS - 1)) % SLOTS);
    second.slot_tr = second.slot_tl;
    second.slot_bl = second.slot_tl;
    second.slot_br = second.slot_tl;
    void'(window_addresses(second, address));

    // Rows 0 to 3 lie in one row group, so the banks of a lane share one address
    wait_writes();
    for (int p = 0; p < LANES; p++)
      idle_address[p] = address[p];
    idle_address_set = 1;
    issue_window(first);
    issue_window(second);
    repeat (2) @(negedge clk);
    idle_address_set = 0;
  endtask

  // Reset the cache for a few cycles while one window is issued in every cycle
  // The lanes are emptied first, because a write granted in a reset cycle is lost.
  task automatic reset_during_repeats(window_t window, int reset_start, int reset_cycles);
    wait_writes();
    for (int i = 0; i < reset_start + reset_cycles + 12; i++) begin
      @(negedge clk);
      rst = i >= reset_start && i < reset_start + reset_cycles;
      issue = window;
      issue.fx = 6'(random_below(64));
      issue.fy = 6'(random_below(64));
      issue_valid = 1;
    end
    @(negedge clk);
    issue_valid = 0;
  endtask

  // Windows that mostly repeat or move by one column, with single-word writes and short resets among them
  task automatic stream_repeats(int count, logic [31:0] allowed_slots, bit resets);
    window_t window = random_window(allowed_slots);
    int reset_left = 0;
    int choice;
    bit bottom;
    bit right;
    int row;
    int column;
    for (int i = 0; i < count; i++) begin
      @(negedge clk);

      // Hold a reset only while no write waits
      rst = 0;
      if (reset_left > 0) begin
        rst = 1;
        reset_left--;
      end
      else if (resets && random_below(300) == 0 && lanes_empty()) begin
        rst = 1;
        reset_left = random_below(3);
      end

      // Pick the window
      choice = random_below(100);
      if (choice < 15) begin
        issue_valid = 0;
        issue = window_t'(next_random());
      end
      else begin
        if (choice >= 60 && choice < 85) begin
          if (window.col == 0 || (window.col < 47 && random_below(2) == 0))
            window.col = window.col + 1;
          else
            window.col = window.col - 1;
        end
        else if (choice >= 85) begin
          window = random_window(allowed_slots);
        end
        issue = window;
        issue.fx = 6'(random_below(64));
        issue.fy = 6'(random_below(64));
        issue_valid = 1;
      end

      // Write a word that the window reads, or any word of an allowed slot
      if (!rst && random_below(100) < 4) begin
        if (random_below(2) == 0) begin
          row = window_row(window, int'(random_below(4)), bottom);
          column = window_column(window, int'(random_below(4)), right);
          queue_word(window_slot(window, bottom, right), row, column / 12, generation_next++);
        end
        else begin
          int slot;
          do
            slot = random_below(SLOTS);
          while (!allowed_slots[slot]);
          queue_word(slot, random_below(16), random_below(4), generation_next++);
        end
      end
    end
    @(negedge clk);
    rst = 0;
    issue_valid = 0;
  endtask

  // Windows across the right and bottom tile edges, four different slots each
  task automatic tile_edges(logic [4:0] left, logic [4:0] right, logic [4:0] below_left, logic [4:0] below_right);
    window_t window;
    for (int mode = 0; mode < 5; mode++) begin
      for (int base = (mode == 0 ? 12 : 0); base < (mode == 0 ? 16 : 1); base++) begin
        for (int column = 36; column < 48; column++) begin
          window = random_window(32'hffff_ffff);
          window.slot_tl = left;
          window.slot_tr = right;
          window.slot_bl = below_left;
          window.slot_br = below_right;
          window.col = 6'(column);
          window.row_mode = 3'(mode);
          window.row_base = clamp_row_base(3'(mode), 4'(base));
          @(negedge clk);
          issue = window;
          issue_valid = 1;
        end
      end
    end
    @(negedge clk);
    issue_valid = 0;
    repeat (10) @(posedge clk);
  endtask

  initial begin
    window_t window;
    int arrival;
    logic [31:0] first_half;
    logic [31:0] second_half;
    first_half = 32'h0000_ffff;
    second_half = 32'hffff_0000;
    for (int b = 0; b < BANKS; b++) begin
      bank_latency_min[b] = 1000;
      bank_latency_max[b] = -1;
    end
    for (int s = 0; s < SLOTS; s++)
      for (int y = 0; y < 16; y++)
        for (int x = 0; x < 48; x++)
          contents[s][y][x] = 0;

    // Reset
    rst = 1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst = 0;
    engine_rst = 0;
    repeat (2) @(posedge clk);
    checking = 1;

    $display("tile_cache: filling all %0d slots", SLOTS);
    for (int s = 0; s < SLOTS; s++)
      fill_slot(s, 0);
    wait_writes();

    // Each window spans two words in four row phases, so it reads all eight banks
    $display("tile_cache: latency of each bank");
    for (int i = 0; i < 8; i++) begin
      window = random_window(32'hffff_ffff);
      window.row_mode = 0;
      window.row_base = 4'(3 * i);
      window.col = 6'(9 + 12 * (i % 4) + i / 4 + (i % 2));
      measure_window(window, arrival);
      if (i == 0) begin
        latency = arrival;
        if (latency < 0 || latency > LATENCY_LIMIT)
          fail($sformatf("bank latency %0d cycles, limit %0d", latency, LATENCY_LIMIT));
        else if (latency != LATENCY_EXPECTED)
          fail($sformatf("bank latency %0d cycles, expected %0d", latency, LATENCY_EXPECTED));
        window_pending.delete();
        window_edge.delete();
        window_expected.delete();
        window_test_mode.delete();
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (bank_latency_max[b] < 0)
        fail($sformatf("bank %0d not measured", b));
      else if (bank_latency_max[b] > LATENCY_LIMIT)
        fail($sformatf("bank %0d latency %0d cycles, limit %0d", b, bank_latency_max[b], LATENCY_LIMIT));
      else if (bank_latency_min[b] != latency || bank_latency_max[b] != latency)
        fail($sformatf("bank %0d latency %0d to %0d cycles, other banks %0d", b, bank_latency_min[b],
                       bank_latency_max[b], latency));
    end
    $display("FIGURE bank_latency_cycles %0d", latency);

    $display("tile_cache: every column alignment, row base and clamp mode");
    for (int mode = 0; mode < 5; mode++) begin
      for (int base = 0; base < (mode == 0 ? 16 : 1); base++) begin
        for (int column = 0; column < 48; column++) begin
          window = random_window(32'hffff_ffff);
          window.row_mode = 3'(mode);
          window.row_base = clamp_row_base(3'(mode), 4'(base));
          window.col = 6'(column);
          @(negedge clk);
          issue = window;
          issue_valid = 1;
        end
      end
    end
    @(negedge clk);
    issue_valid = 0;
    repeat (10) @(posedge clk);

    // The last word of a source row has an odd index, so the seam joins word phases 1 and 0 as a tile edge does
    $display("tile_cache: tile edges, and the longitude seam with the last tile of a row in slot 31 beside slot 0");
    tile_edges(5'd3, 5'd17, 5'd26, 5'd9);
    tile_edges(5'd31, 5'd0, 5'd30, 5'd1);
    tile_edges(5'd0, 5'd0, 5'd0, 5'd0);

    $display("tile_cache: random windows");
    stream_windows(3000, 32'hffff_ffff, 80);
    repeat (10) @(posedge clk);

    $display("tile_cache: refill half the slots while windows read the other half");
    for (int s = 16; s < SLOTS; s++)
      fill_slot(s, 1);
    while (!lanes_empty())
      stream_windows(100, first_half, 90);
    repeat (10) @(posedge clk);

    $display("tile_cache: read the refilled slots");
    stream_windows(2000, second_half, 80);
    for (int s = 0; s < 16; s++)
      fill_slot(s, 2);
    while (!lanes_empty())
      stream_windows(100, second_half, 100);
    stream_windows(2000, 32'hffff_ffff, 100);
    repeat (10) @(posedge clk);

    $display("tile_cache: long runs of one window, one or two words, every clamp mode");
    for (int i = 0; i < 6; i++) begin
      window = random_window(32'hffff_ffff);
      window.row_mode = 3'(i < 2 ? 0 : i - 1);
      window.row_base = clamp_row_base(window.row_mode, window.row_base);
      window.col = 6'(12 * random_below(4) + (i % 2 == 0 ? random_below(9) : 9 + random_below(3)));
      repeat_window(window, 40);
    end
    repeat (10) @(posedge clk);

    $display("tile_cache: writes between a read and its repeat");
    for (int i = 0; i < 8; i++)
      write_between_repeats(random_window(32'hffff_ffff), i % 2 == 0);
    repeat (10) @(posedge clk);

    $display("tile_cache: idle banks with the next read's address on their lanes");
    for (int i = 0; i < 8; i++)
      idle_between_reads(int'(random_below(48)));
    repeat (10) @(posedge clk);

    $display("tile_cache: resets between repeated reads");
    for (int i = 0; i < 6; i++)
      reset_during_repeats(random_window(32'hffff_ffff), 4 + i, 1 + i % 3);
    repeat (10) @(posedge clk);

    $display("tile_cache: repeated windows with writes and resets");
    stream_repeats(3000, 32'hffff_ffff, 1);
    wait_writes();
    repeat (10) @(posedge clk);

    $display("tile_cache: repeated windows with test_enable set, data not checked");
    @(negedge clk);
    test_enable = 1;
    stream_repeats(400, 32'hffff_ffff, 0);
    wait_writes();
    repeat (10) @(posedge clk);
    @(negedge clk);
    test_enable = 0;
    repeat (4) @(posedge clk);

    // Reset the cache after test mode, which leaves the held words undefined
    $display("tile_cache: reset after test mode, then repeated windows");
    @(negedge clk);
    rst = 1;
    repeat (4) @(negedge clk);
    rst = 0;
    stream_repeats(400, 32'hffff_ffff, 0);
    wait_writes();
    repeat (10) @(posedge clk);

    if (window_pending.size() != 0)
      fail($sformatf("%0d windows never came out", window_pending.size()));
    if (grants_held == 0)
      fail("no write was ever held back by a read");

    // Start a fill, whose bursts the engine issues at once
    $display("tile_cache: read issue pause with the fill engine and the request queue");
    @(negedge clk);
    engine_fill_valid = 1;
    do
      @(posedge clk);
    while (!engine_fill_ready);
    @(negedge clk);
    engine_fill_valid = 0;
    repeat (40) @(posedge clk);

    // Check the pause on each lane with one beat of the fill
    for (int lane = 0; lane < LANES; lane++)
      check_issue_pause(lane);

    // Finish the fill, so that the engine reports it
    $display("tile_cache: rest of the fill through the fill engine");
    while (engine_beats_sent < 32)
      send_engine_beat();
    for (int n = 0; n < 400 && !engine_filled; n++)
      @(posedge clk);
    if (!engine_filled)
      fail("the fill engine never reported its slot filled");
    repeat (10) @(posedge clk);
    check_engine_fill();
    fill_backpressure();

    report_bank_clocks();
    finish_run();
  end

  initial begin
    #200_000;
    fail("time limit");
    finish_run();
  end

endmodule
