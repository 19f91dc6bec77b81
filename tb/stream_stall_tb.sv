// Output stream and AXI back-pressure testbench

`timescale 1ns/1ps

module stream_stall_tb;

  localparam int VECTOR_WORDS = 1 << 16;
  localparam int MAX_PASSES = 256;
  localparam logic [63:0] UNUSED_WORD = 64'hffff_ffff_ffff_ffff;

  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;

  localparam int OUT_TOGGLE = 0;
  localparam int OUT_LONG_LOW = 1;
  localparam int OUT_RANDOM = 2;

  localparam int AXI_FABRIC = 0;
  localparam int AXI_TOGGLE = 1;
  localparam int AXI_LONG_LOW = 2;

  logic [11:0] descriptor_address [6] = '{12'h010, 12'h014, 12'h018, 12'h01c, 12'h020, 12'h024};

  // Run options
  string  test_name = "toggle";
  string  case_name = "chroma";
  int     seed = 1;
  real    period_ns = 0.75;
  int     out_mode = OUT_TOGGLE;
  int     axi_mode = AXI_FABRIC;

  // Ports
  logic         clk = 0;
  logic         rst_n = 0;
  logic         apb_pclk = 0;
  logic         apb_presetn = 0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [4:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [4:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         out_valid;
  logic         out_ready = 0;
  logic [63:0]  out_data;
  logic [511:0] ref_in;
  logic [511:0] ref_out;
  logic [16:0]  scan_out;

  parnaiba_erc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .ref_in      (ref_in),
    .ref_out     (ref_out),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (17'd0),
    .scan_out    (scan_out)
  );

  int frame_index = -1;
  int fabric_errors;
  int reference_errors;
  int fill_slot_errors;

  axi_read_fabric fabric (
    .clk         (clk),
    .aresetn     (rst_n),
    .arvalid     (axi_arvalid),
    .arready     (axi_arready),
    .arid        (axi_arid),
    .araddr      (axi_araddr),
    .arlen       (axi_arlen),
    .arsize      (axi_arsize),
    .arburst     (axi_arburst),
    .rvalid      (axi_rvalid),
    .rready      (axi_rready),
    .rid         (axi_rid),
    .rdata       (axi_rdata),
    .rresp       (axi_rresp),
    .rlast       (axi_rlast),
    .frame_index (frame_index),
    .error_count (fabric_errors)
  );

  reference_bus_checker reference_bus (
    .clk         (clk),
    .ref_in      (ref_in),
    .ref_out     (ref_out),
    .error_count (reference_errors)
  );

  fill_slot_checker fill_slots (
    .clk         (clk),
    .rst_n       (rst_n),
    .arvalid     (axi_arvalid),
    .arready     (axi_arready),
    .arid        (axi_arid),
    .araddr      (axi_araddr),
    .error_count (fill_slot_errors)
  );

  // Vectors and passes
  logic [63:0] vectors [VECTOR_WORDS];
  int          pass_total = 0;
  logic [31:0] pass_descriptor [MAX_PASSES][6];
  int          pass_beats [MAX_PASSES];
  int          pass_offset [MAX_PASSES];
  int          beats_total = 0;

  // Bench state
  int          error_count = 0;
  bit          finished = 0;
  bit          judging = 0;
  longint      cycle = 0;
  bit          start_in_flight = 0;
  int          passes_started = 0;
  int          passes_ended = 0;
  int          expect_pass = 0;
  int          expect_beat = 0;
  bit          waiting = 0;
  logic [63:0] waiting_data = 0;
  int          idle_cycles = 0;
  logic [63:0] random_state = 64'h6a09e667f3bcc909;

  // Stall figures
  longint      beats_checked = 0;
  longint      stall_cycles = 0;
  int          stall_run = 0;
  int          longest_stall = 0;
  int          long_stalls = 0;
  longint      beats_after_stall = 0;
  longint      ar_wait_cycles = 0;
  int          ar_wait_run = 0;
  int          longest_ar_wait = 0;
  longint      r_hold_cycles = 0;
  int          r_hold_run = 0;
  int          longest_r_hold = 0;
  longint      r_stall_cycles = 0;

  function automatic bit is_running();
    return start_in_flight || passes_started > passes_ended;
  endfunction

  // Tell the fabric which pass owns new requests, half a cycle after each edge
  always @(negedge clk)
    frame_index = is_running() ? expect_pass : -1;

  task automatic fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (error_count == 200) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  task automatic finish_run();
    finished = 1;
    $finish;
  endtask

  final begin
    int total;
    total = error_count + fabric_errors + reference_errors + fill_slot_errors;
    $display("fill slots: %0d fills checked, %0d errors", fill_slots.fills_checked, fill_slot_errors);
    $display("summary: test %s seed %0d, %0d of %0d beats checked, errors: bench %0d, fabric %0d, reference bus %0d",
             test_name, seed, beats_checked, beats_total, error_count, fabric_errors, reference_errors);
    if (total == 0 && finished)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[62:31] % limit);
  endfunction

  // Clocks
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

  initial begin
    #(3.217);
    forever begin
      apb_pclk = 1;
      #5.0;
      apb_pclk = 0;
      #5.0;
    end
  end

  // Output ready
  // In the long-low mode out_ready is mostly high and drops at random points for 200 to 900 cycles. The toggling
  // mode drops it for 50 to 150 cycles now and then, so that it also toggles while the output buffer is full: the
  // design fills it at one beat in six cycles at most, which toggling alone drains.
  int out_low_left = 0;

  always @(negedge clk) begin
    case (out_mode)
      OUT_TOGGLE: begin
        if (out_low_left > 0) begin
          out_ready <= 0;
          out_low_left--;
        end
        else if (judging && random_below(1000) < 2) begin
          out_ready <= 0;
          out_low_left = 50 + random_below(100);
        end
        else begin
          out_ready <= !out_ready;
        end
      end
      OUT_LONG_LOW: begin
        if (out_low_left > 0) begin
          out_ready <= 0;
          out_low_left--;
        end
        else if (judging && random_below(1000) < 5) begin
          out_ready <= 0;
          out_low_left = 200 + random_below(700);
        end
        else begin
          out_ready <= random_below(100) < 85;
        end
      end
      default: out_ready <= random_below(2) == 0;
    endcase
  end

  // Stalls of the fabric, through its settings
  // The toggling modes skip a toggle now and then, so that the stalls meet the design in both phases.
  // axi_arready is held low by an outstanding limit of 0, and axi_rvalid by the fabric's quiet setting, which
  // holds back new beats but never withdraws a shown one.
  int unsigned fabric_limit = 32;
  bit          axi_phase = 0;
  int          axi_toggle_left = 0;
  int          ar_low_left = 0;
  int          r_low_left = 0;

  always @(negedge clk) begin
    case (axi_mode)
      AXI_TOGGLE: begin
        if (axi_toggle_left > 0) begin
          axi_phase = !axi_phase;
          axi_toggle_left--;
        end
        else begin
          axi_toggle_left = 2 + random_below(12);
        end
        fabric.ready_percent = axi_phase ? 100 : 0;
        fabric.quiet = !axi_phase;
      end
      AXI_LONG_LOW: begin
        if (ar_low_left > 0)
          ar_low_left--;
        else if (judging && random_below(1000) < 4)
          ar_low_left = 100 + random_below(500);
        if (r_low_left > 0)
          r_low_left--;
        else if (judging && random_below(1000) < 4)
          r_low_left = 100 + random_below(500);
        fabric.outstanding_limit = ar_low_left > 0 ? 0 : fabric_limit;
        fabric.quiet = r_low_left > 0;
      end
      default: ;
    endcase
  end

  // Compare an accepted beat with the vectors, naming a repeated or a lost beat
  // A beat that equals one of the four before it counts as repeated and is skipped, and one that equals one of
  // the eight after it counts as the next after lost beats, so that the beats after it are compared in place.
  task automatic check_beat();
    logic [63:0] expected;
    int          offset;
    int          found = 0;
    if (!is_running() || expect_pass >= pass_total) begin
      fail($sformatf("beat %h accepted while no pass runs", out_data));
      return;
    end
    offset = pass_offset[expect_pass];
    expected = vectors[offset + expect_beat];
    beats_checked++;
    if (out_data !== expected) begin
      for (int k = -4; k <= 8 && found == 0; k++)
        if (k != 0 && expect_beat + k >= 0 && expect_beat + k < pass_beats[expect_pass]
            && out_data === vectors[offset + expect_beat + k])
          found = k;
      if (found < 0) begin
        fail($sformatf("pass %0d beat %0d: out_data %h repeats beat %0d", expect_pass, expect_beat, out_data,
                       expect_beat + found));
        return;
      end
      if (found > 0)
        fail($sformatf("pass %0d beat %0d: out_data %h is beat %0d, %0d beats lost", expect_pass, expect_beat,
                       out_data, expect_beat + found, found));
      else
        fail($sformatf("pass %0d beat %0d: out_data %h, expected %h", expect_pass, expect_beat, out_data, expected));
      expect_beat += found;
    end
    expect_beat++;
    if (expect_beat == pass_beats[expect_pass]) begin
      $display("pass %0d done at cycle %0d (%0t)", expect_pass, cycle, $realtime);
      fill_slots.pass_done(expect_pass);
      expect_pass++;
      expect_beat = 0;
      passes_ended++;
    end
  endtask

  // Output and AXI ports at each edge
  always @(posedge clk) begin
    bit progress;
    cycle++;
    if (judging) begin
      progress = 0;

      // AXI handshakes and stalls
      if (axi_arvalid && axi_arready)
        progress = 1;
      if (axi_rvalid && axi_rready)
        progress = 1;
      ar_wait_run = axi_arvalid && !axi_arready ? ar_wait_run + 1 : 0;
      ar_wait_cycles += longint'(ar_wait_run > 0);
      if (ar_wait_run > longest_ar_wait)
        longest_ar_wait = ar_wait_run;
      r_hold_run = fabric.quiet && fabric.bursts.size() > 0 && !axi_rvalid ? r_hold_run + 1 : 0;
      r_hold_cycles += longint'(r_hold_run > 0);
      if (r_hold_run > longest_r_hold)
        longest_r_hold = r_hold_run;
      r_stall_cycles += longint'(axi_rvalid && !axi_rready);

      // A waiting beat holds until it is taken
      if (waiting) begin
        if (out_valid !== 1'b1)
          fail($sformatf("out_valid fell while out_ready was low, beat %h never taken (pass %0d beat %0d)",
                         waiting_data, expect_pass, expect_beat));
        else if (out_data !== waiting_data)
          fail($sformatf("out_data changed while out_ready was low: %h, then %h (pass %0d beat %0d)", waiting_data,
                         out_data, expect_pass, expect_beat));
      end

      // Take or hold the output
      if (out_valid === 1'b1 && out_ready) begin
        progress = 1;
        beats_after_stall += longint'(stall_run > 0);
        check_beat();
      end
      else if (out_valid !== 1'b0 && !is_running()) begin
        fail($sformatf("out_valid %b with %h while no pass runs", out_valid, out_data));
      end
      if (out_valid === 1'b1 && !out_ready) begin
        stall_cycles++;
        stall_run++;
        if (stall_run > longest_stall)
          longest_stall = stall_run;
      end
      else begin
        long_stalls += int'(stall_run >= 100);
        stall_run = 0;
      end
      waiting = out_valid === 1'b1 && !out_ready;
      waiting_data = out_data;

      // Watchdog, with the stalls of the bench far shorter than its limit
      idle_cycles = progress || !is_running() ? 0 : idle_cycles + 1;
      if (idle_cycles == 20000) begin
        fail($sformatf("watchdog: no handshake for 20000 cycles, pass %0d beat %0d", expect_pass, expect_beat));
        finish_run();
      end
    end
  end

  // APB3 transfer
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                              output bit slverr);
    int waits = 0;
    @(negedge apb_pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge apb_pclk);
    apb_penable = 1;
    do begin
      @(posedge apb_pclk);
      waits++;
    end while (!apb_pready && waits < 100);
    rdata = apb_prdata;
    slverr = apb_pslverr;
    if (!apb_pready)
      fail($sformatf("APB %s at %h stalled for 100 cycles", write ? "write" : "read", address));
    @(negedge apb_pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    apb_transfer(1, address, data, rdata, slverr);
    if (slverr)
      fail($sformatf("write %h to %h: pslverr", data, address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit slverr;
    apb_transfer(0, address, 0, data, slverr);
    if (slverr)
      fail($sformatf("read of %h: pslverr", address));
  endtask

  task automatic start_pass(int p);
    logic [31:0] status;
    logic [31:0] rdata;
    bit slverr;
    if (p > 0)
      do begin
        read_register(STATUS_ADDRESS, status);
        repeat (40) @(posedge clk);
      end while (status[1]);
    for (int r = 0; r < 6; r++)
      write_register(descriptor_address[r], pass_descriptor[p][r]);
    start_in_flight = 1;
    apb_transfer(1, CONTROL_ADDRESS, 32'h1, rdata, slverr);
    if (slverr)
      fail($sformatf("START of pass %0d: pslverr", p));
    else
      passes_started++;
    start_in_flight = 0;
    $display("pass %0d started (%0t)", p, $realtime);
  endtask

  // Read the vectors and fills of the case and give the fabric each pass's frame
  task automatic load_case();
    string path = {"tests/cases/", case_name, ".hex"};
    int handle;
    int index = 1;
    fill_slots.load({"tests/cases/", case_name, "_fills.hex"});
    for (int i = 0; i < VECTOR_WORDS; i++)
      vectors[i] = UNUSED_WORD;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    $fclose(handle);
    $readmemh(path, vectors);
    pass_total = int'(vectors[0]);
    if (vectors[0] == UNUSED_WORD || pass_total < 1 || pass_total > MAX_PASSES) begin
      fail($sformatf("%s: bad pass count %h", path, vectors[0]));
      finish_run();
    end
    for (int p = 0; p < pass_total; p++) begin
      bit errors = vectors[index + 6][0];
      for (int r = 0; r < 6; r++)
        pass_descriptor[p][r] = vectors[index + r][31:0];
      pass_beats[p] = int'(vectors[index + 7]);
      pass_offset[p] = index + 8;
      beats_total += pass_beats[p];
      index = pass_offset[p] + pass_beats[p];
      if (pass_beats[p] < 1 || index > VECTOR_WORDS || vectors[index - 1] == UNUSED_WORD) begin
        fail($sformatf("%s: pass %0d ends early", path, p));
        finish_run();
      end
      fabric.set_frame(p, {pass_descriptor[p][1][7:0], pass_descriptor[p][0][31:6], 6'b0},
                       pass_descriptor[p][2][15:0], pass_descriptor[p][3][7:0], pass_descriptor[p][3][24:16],
                       errors);
    end
    if (index < VECTOR_WORDS && vectors[index] != UNUSED_WORD) begin
      fail($sformatf("%s: words after the last pass", path));
      finish_run();
    end
    $display("%s: %0d passes, %0d beats", path, pass_total, beats_total);
  endtask

  // Check that the stall of the run occurred
  task automatic check_stalls();
    if (stall_cycles == 0 || beats_after_stall == 0)
      fail("no output beat waited for out_ready");
    case (test_name)
      "toggle": begin
        if (ar_wait_cycles == 0)
          fail("axi_arvalid never waited for axi_arready");
        if (r_hold_cycles == 0)
          fail("no beat of the fabric was held back");
      end
      "long_low": begin
        if (long_stalls < 5 || longest_stall < 200)
          fail($sformatf("%0d stalls of 100 cycles or more, the longest %0d cycles, expected 5 and 200", long_stalls,
                         longest_stall));
      end
      "axi_stall": begin
        if (longest_ar_wait < 100)
          fail($sformatf("axi_arvalid waited at most %0d cycles, expected 100", longest_ar_wait));
        if (longest_r_hold < 100)
          fail($sformatf("the fabric held its beats back for at most %0d cycles, expected 100", longest_r_hold));
      end
      default: ;
    endcase
  endtask

  // Time limit
  initial begin
    #1;
    #(3_000_000.0);
    fail("time limit of 3 ms reached");
    finish_run();
  end

  // Main sequence
  initial begin
    logic [31:0] status;
    logic [63:0] key = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    $timeformat(-9, 3, " ns", 0);
    case (test_name)
      "toggle": begin
        case_name = "chroma";
        out_mode = OUT_TOGGLE;
        axi_mode = AXI_TOGGLE;
      end
      "long_low": begin
        case_name = "random";
        out_mode = OUT_LONG_LOW;
        axi_mode = AXI_FABRIC;
      end
      "axi_stall": begin
        case_name = "axi_error";
        out_mode = OUT_RANDOM;
        axi_mode = AXI_LONG_LOW;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s, seed %0d, vectors of %s", test_name, seed, case_name);

    // Draw a different stream for each run and seed
    for (int i = 0; i < test_name.len(); i++)
      key = key * 64'd131 + 64'(test_name[i]);
    key = key + 64'(seed) * 64'h9e3779b97f4a7c15;
    random_state = random_state ^ key;
    fabric.configure(0, key + 64'h300);
    fabric_limit = fabric.outstanding_limit;
    reference_bus.configure(key + 64'h400);
    load_case();

    // Both resets from time zero
    #100.0;
    rst_n = 1;
    apb_presetn = 1;
    repeat (4) @(posedge clk);
    judging = 1;
    repeat (6) @(posedge apb_pclk);

    for (int p = 0; p < pass_total; p++)
      start_pass(p);
    while (passes_ended < pass_total)
      @(posedge clk);

    // Nothing may follow the last beat
    repeat (200) @(posedge clk);
    read_register(STATUS_ADDRESS, status);
    if (status[1:0] != 0 || !status[2] || int'(status[31:16]) != pass_total || status[3] != (fabric.error_beats > 0))
      fail($sformatf("final STATUS %h, expected DONE, PASS_COUNT %0d and AXI_ERROR %0d", status, pass_total,
                     fabric.error_beats > 0));
    if (fill_slots.fills_checked == 0)
      fail("no fill was checked against the slot rule");
    check_stalls();
    $display("%s: %0d beats checked, %0d AXI bursts, %0d beats of the fabric, %0d with an error response", test_name,
             beats_checked, fabric.bursts_accepted, fabric.beats_delivered, fabric.error_beats);
    $display("FIGURE stream_stall beats %0d stall_cycles %0d longest %0d long_stalls %0d ar_wait_cycles %0d longest %0d r_hold_cycles %0d longest %0d r_stall_cycles %0d",
             beats_checked, stall_cycles, longest_stall, long_stalls, ar_wait_cycles, longest_ar_wait, r_hold_cycles,
             longest_r_hold, r_stall_cycles);
    finish_run();
  end

endmodule
