// Parnaiba-ERC testbench

`timescale 1ns/1ps

module parnaiba_erc_tb;

  localparam int VECTOR_WORDS = 1 << 16;
  localparam int MAX_PASSES = 256;
  localparam logic [63:0] UNUSED_WORD = 64'hffff_ffff_ffff_ffff;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] BASE_LO_ADDRESS = 12'h010;
  localparam logic [11:0] BASE_HI_ADDRESS = 12'h014;
  localparam logic [11:0] STRIDE_ADDRESS = 12'h018;
  localparam logic [11:0] SIZE_ADDRESS = 12'h01c;
  localparam logic [11:0] FACE_ADDRESS = 12'h020;
  localparam logic [11:0] REGION_ADDRESS = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h4552_4302;

  localparam int COMPLETE = 0;
  localparam int ABANDONED = 1;
  localparam int STALLED = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCHES = 2;
  localparam int READY_SPARSE = 3;
  localparam int READY_LOW = 4;

  // Descriptor registers in file order
  logic [11:0] descriptor_address [6] = '{BASE_LO_ADDRESS, BASE_HI_ADDRESS, STRIDE_ADDRESS, SIZE_ADDRESS,
                                          FACE_ADDRESS, REGION_ADDRESS};
  logic [31:0] descriptor_mask [6] = '{32'hffff_ffc0, 32'h0000_00ff, 32'h0000_ffff, 32'h01ff_00ff,
                                       32'h0000_ff37, 32'hffff_7f7f};

  // Run options
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 0.889;
  real    apb_half_ns = 5.0;
  real    last_clk_rise = 0.0;
  real    last_pclk_rise = 0.0;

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
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [16:0]  scan_in = 0;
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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int frame_index;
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
  logic [63:0] pass_flags [MAX_PASSES];
  int          pass_beats [MAX_PASSES];
  int          pass_offset [MAX_PASSES];
  int          pass_samples [MAX_PASSES];

  // Bench state
  int          error_count = 0;
  bit          finished = 0;
  bit          judging = 0;
  longint      cycle = 0;
  int          reset_low_edges = 0;
  int          apb_reset_low_edges = 0;
  int          core_reset_falls = 0;
  int          expect_pass = 0;
  int          expect_beat = 0;
  longint      accept_cycle[$];
  longint      end_cycle[$];
  longint      error_beat_cycle[$];
  longint      decode_beat_cycle[$];
  longint      slverr_beat_cycle[$];
  longint      done_clear_start = -1;
  longint      done_clear_end = -1;
  longint      error_clear_start = -1;
  longint      error_clear_end = -1;
  longint      decode_clear_start = -1;
  longint      decode_clear_end = -1;
  bit          start_in_flight = 0;
  bit          output_waiting = 0;
  logic [63:0] output_waiting_data = 0;
  longint      beats_accepted = 0;
  longint      samples_accepted = 0;
  longint      first_ar_cycle = -1;
  longint      last_beat_cycle = -1;
  int          stall_cycles = 0;
  int          watchdog_limit = 6000;
  int          ready_mode = READY_ALWAYS;
  int          ready_count = 0;
  int          ready_percent = 100;
  logic [63:0] ready_state = 64'h5851f42d4c957f2d;
  logic [63:0] apb_state = 64'h14057b7ef767814f;
  logic [63:0] clock_state = 64'hda942042e4dd58b5;
  logic [63:0] run_key = 64'h0;
  bit          apb_abort = 0;
  longint      ar_handshakes = 0;
  longint      beat_mismatches = 0;

  function automatic bit is_running();
    return start_in_flight || accept_cycle.size() > end_cycle.size();
  endfunction

  // Tell the fabric which pass owns new requests, half a cycle after each edge
  always @(negedge clk)
    frame_index = is_running() ? expect_pass : -1;

  // Report a failure and keep going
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

  // Verdict last, after the simulator's own $finish line
  final begin
    int total;
    total = error_count + fabric_errors + reference_errors + fill_slot_errors;
    if (samples_accepted > 0 && fill_slots.fills_checked == 0) begin
      $display("ERROR no fill was checked against the slot rule");
      total++;
    end
    $display("fill slots: %0d fills checked, %0d errors", fill_slots.fills_checked, fill_slot_errors);
    $display("summary: test %s seed %0d, %0d beats, %0d samples, %0d AR, errors: bench %0d, fabric %0d, reference bus %0d",
             test_name, seed, beats_accepted, samples_accepted, ar_handshakes, error_count, fabric_errors,
             reference_errors);
    if (total == 0 && finished)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

  function automatic logic [63:0] step_random(ref logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int unsigned apb_random(int unsigned limit);
    logic [63:0] value = step_random(apb_state);
    return int'(value[62:31] % limit);
  endfunction

  // Clocks
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk = 0;
    forever begin
      #(period_ns - high_ns);
      clk = 1;
      last_clk_rise = $realtime;
      #(high_ns);
      clk = 0;
    end
  end

  // The APB period wanders a few picoseconds below 10 ns, so the phase to clk never repeats
  initial begin
    logic [63:0] jitter;
    apb_pclk = 0;
    #(3.217);
    forever begin
      apb_pclk = 1;
      last_pclk_rise = $realtime;
      #(apb_half_ns);
      apb_pclk = 0;
      jitter = step_random(clock_state);
      #(apb_half_ns - 0.001 * real'(jitter[2:0]));
    end
  end

  // Output ready
  always @(negedge clk) begin
    logic [63:0] value;
    logic        ready_next;
    ready_next = out_ready;
    value = step_random(ready_state);
    case (ready_mode)
      READY_ALWAYS: ready_next = 1;
      READY_LOW: ready_next = 0;
      READY_SPARSE: ready_next = value[10:3] == 0;
      READY_RANDOM: begin
        if (ready_count == 0) begin
          ready_count = 50 + int'(value[40:32]);
          ready_percent = 15 + int'(value[50:44] % 86);
        end
        ready_count--;
        ready_next = int'(value[15:9] % 100) < ready_percent;
      end
      READY_STRETCHES: begin
        if (ready_count == 0) begin
          ready_next = !ready_next;
          ready_count = ready_next ? 20 + int'(value[40:32] % 400) : 300 + int'(value[52:41] % 2700);
        end
        ready_count--;
      end
      default: ready_next = 1;
    endcase
    out_ready <= ready_next;
  end

  // Outputs, reset behaviour, idle and watchdog at each clk edge
  always @(posedge clk) begin
    bit progress;
    logic [63:0] expected;
    progress = 0;
    cycle = cycle + 1;
    if (!rst_n)
      reset_low_edges++;
    else
      reset_low_edges = 0;

    if (judging) begin
      if (axi_arvalid && axi_arready) begin
        ar_handshakes++;
        progress = 1;
        if (first_ar_cycle < 0)
          first_ar_cycle = cycle;
      end
      if (axi_rvalid && axi_rready) begin
        progress = 1;
        if (axi_rresp[1])
          error_beat_cycle.push_back(cycle);
        if (axi_rresp == 2'd3)
          decode_beat_cycle.push_back(cycle);
        if (axi_rresp == 2'd2)
          slverr_beat_cycle.push_back(cycle);
      end

      // Hold until taken
      if (output_waiting && reset_low_edges < 3) begin
        if (!out_valid)
          fail("out_valid fell before out_ready");
        else if (out_data !== output_waiting_data)
          fail($sformatf("out_data changed while waiting: %h then %h", output_waiting_data, out_data));
      end

      // Check each accepted beat against the vectors
      if (out_valid && out_ready && reset_low_edges < 3) begin
        progress = 1;
        beats_accepted++;
        if (!is_running()) begin
          fail($sformatf("beat %h while no pass runs", out_data));
        end
        else if (expect_pass >= pass_total) begin
          fail($sformatf("beat %h after the last pass of the file", out_data));
        end
        else begin
          expected = vectors[pass_offset[expect_pass] + expect_beat];
          if (out_data !== expected) begin
            beat_mismatches++;
            fail($sformatf("pass %0d beat %0d: out_data %h, expected %h", expect_pass, expect_beat, out_data,
                           expected));
          end
          expect_beat++;
          if (expect_beat == pass_beats[expect_pass]) begin
            end_cycle.push_back(cycle);
            samples_accepted += pass_samples[expect_pass];
            last_beat_cycle = cycle;
            $display("pass %0d done at cycle %0d (%0t)", expect_pass, cycle, $realtime);
            fill_slots.pass_done(expect_pass);
            expect_pass++;
            expect_beat = 0;
          end
        end
      end
      else if (out_valid && rst_n && !is_running()) begin
        fail($sformatf("out_valid with %h while no pass runs", out_data));
      end
      output_waiting = out_valid && !out_ready && reset_low_edges < 2;
      output_waiting_data = out_data;

      // Restart the stream when a core reset has acted
      if (reset_low_edges == 3)
        forget_passes();
      if (reset_low_edges >= 4 && (out_valid || axi_arvalid || axi_rready))
        fail($sformatf("core reset: out_valid %b axi_arvalid %b axi_rready %b", out_valid, axi_arvalid, axi_rready));

      // Watchdog
      if (progress)
        stall_cycles = 0;
      else if (is_running() && out_ready && rst_n)
        stall_cycles++;
      if (stall_cycles == watchdog_limit) begin
        fail($sformatf("watchdog: no progress for %0d cycles, pass %0d beat %0d", watchdog_limit, expect_pass,
                       expect_beat));
        finish_run();
      end
    end
  end

  task automatic forget_passes();
    expect_pass = 0;
    expect_beat = 0;
    accept_cycle.delete();
    end_cycle.delete();
    error_beat_cycle.delete();
    decode_beat_cycle.delete();
    slverr_beat_cycle.delete();
    done_clear_start = -1;
    done_clear_end = -1;
    error_clear_start = -1;
    error_clear_end = -1;
    decode_clear_start = -1;
    decode_clear_end = -1;
    output_waiting = 0;
  endtask

  // APB port under its own reset
  always @(posedge apb_pclk) begin
    if (!apb_presetn)
      apb_reset_low_edges++;
    else
      apb_reset_low_edges = 0;
    if (judging && apb_reset_low_edges >= 4 && (apb_pready || apb_pslverr))
      fail($sformatf("APB reset: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
  end

  // The APB master is reset with the port
  always @(negedge apb_presetn) begin
    apb_abort = 1;
    apb_psel = 0;
    apb_penable = 0;
  end

  always @(negedge rst_n)
    core_reset_falls++;

  // APB3 transfer
  // With keep_select set, a completed transfer leaves apb_psel high, so that the next call starts its setup
  // phase in the cycle right after the completion.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output int outcome,
                              output longint start_cycle, output longint end_cycle_out, input bit keep_select = 0);
    int waits = 0;
    rdata = 0;
    slverr = 0;
    outcome = COMPLETE;
    start_cycle = cycle;
    end_cycle_out = cycle;
    @(negedge apb_pclk);
    if (!apb_presetn) begin
      outcome = ABANDONED;
      return;
    end
    apb_abort = 0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    start_cycle = cycle;
    @(negedge apb_pclk);
    if (apb_abort) begin
      outcome = ABANDONED;
      return;
    end
    apb_penable = 1;
    forever begin
      @(posedge apb_pclk);
      if (apb_abort) begin
        outcome = ABANDONED;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        end_cycle_out = cycle;
        if (slverr && rdata !== 0)
          fail($sformatf("APB error completion at 0x%03x returned data 0x%08x, not 0", address, rdata));
        break;
      end
      waits++;
      if (waits == 100) begin
        outcome = STALLED;
        break;
      end
    end
    if (keep_select && outcome == COMPLETE)
      return;
    @(negedge apb_pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 12'(apb_random(4096));
    apb_pwdata = apb_random(32'hffff_ffff);
    if (outcome == STALLED)
      fail($sformatf("APB %s at %h stalled for 100 cycles", write ? "write" : "read", address));
  endtask

  // Registers
  task automatic write_register(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] rdata;
    bit slverr;
    int outcome;
    longint c0;
    longint c1;
    apb_transfer(1, address, data, rdata, slverr, outcome, c0, c1);
    if (outcome != COMPLETE)
      fail($sformatf("write %h to %h did not complete", data, address));
    else if (slverr != expect_error)
      fail($sformatf("write %h to %h: pslverr %b, expected %b", data, address, slverr, expect_error));
    if (outcome == COMPLETE && address == STATUS_ADDRESS && !slverr) begin
      if (data[2]) begin
        done_clear_start = c0;
        done_clear_end = c1;
      end
      if (data[3]) begin
        error_clear_start = c0;
        error_clear_end = c1;
      end
      if (data[4]) begin
        decode_clear_start = c0;
        decode_clear_end = c1;
      end
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit slverr;
    int outcome;
    longint c0;
    longint c1;
    int falls = core_reset_falls;
    bit quiet = rst_n;
    apb_transfer(0, address, 0, data, slverr, outcome, c0, c1);
    if (outcome != COMPLETE)
      fail($sformatf("read of %h did not complete", address));
    else if (slverr != expect_error)
      fail($sformatf("read of %h: pslverr %b, expected %b", address, slverr, expect_error));
    else if (expect_error && data !== 0)
      fail($sformatf("read of %h with pslverr returned %h, expected 0", address, data));
    else if (address[11:2] == STATUS_ADDRESS[11:2] && quiet && falls == core_reset_falls)
      check_status(data, c0, c1);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what = "");
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("register %h %s: read %h, expected %h", address, what, data, expected));
  endtask

  task automatic start_pass(bit expect_accept);
    logic [31:0] rdata;
    bit slverr;
    int outcome;
    longint c0;
    longint c1;
    start_in_flight = 1;
    apb_transfer(1, CONTROL_ADDRESS, 32'h1, rdata, slverr, outcome, c0, c1);
    if (outcome == COMPLETE && !slverr)
      accept_cycle.push_back(c1);
    start_in_flight = 0;
    if (outcome != COMPLETE)
      fail("START did not complete");
    else if (slverr == expect_accept)
      fail($sformatf("START: pslverr %b, expected %b", slverr, !expect_accept));
  endtask

  // STATUS against the bench's record of passes and events
  function automatic int count_until(ref longint events[$], input longint limit);
    int count = 0;
    foreach (events[i])
      if (events[i] <= limit)
        count++;
    return count;
  endfunction

  function automatic longint latest_until(ref longint events[$], input longint limit);
    longint latest = -1;
    foreach (events[i])
      if (events[i] <= limit)
        latest = events[i];
    return latest;
  endfunction

  task automatic check_sticky(string name, bit value, ref longint events[$], input longint clear_start,
                              input longint clear_end, input longint c0, input longint c1);
    longint set_before = latest_until(events, c0 - 2);
    longint set_by = latest_until(events, c1);
    bit must_set = set_before >= 0 && (clear_end < 0 || clear_end + 4 < set_before);
    bit must_clear = set_by < 0 || (clear_start >= 0 && set_by + 4 < clear_start);
    if (must_set && !value)
      fail($sformatf("STATUS %s is 0 after an event at cycle %0d (read from %0d)", name, set_before, c0));
    if (must_clear && value)
      fail($sformatf("STATUS %s is 1 with no event since reset or clear (read from %0d)", name, c0));
  endtask

  task automatic check_status(logic [31:0] value, longint c0, longint c1);
    int accepted_before = count_until(accept_cycle, c0 - 2);
    int accepted_by = count_until(accept_cycle, c1);
    int ended_before = count_until(end_cycle, c0 - 2);
    int ended_by = count_until(end_cycle, c1);
    int count = int'(value[31:16]);
    if (value[15:5] != 0)
      fail($sformatf("STATUS %h: bits 15:5 not 0", value));
    if (accepted_before > ended_by && !value[0])
      fail($sformatf("STATUS %h: BUSY 0 while pass %0d runs", value, ended_by));
    if (accepted_by <= ended_before && value[0])
      fail($sformatf("STATUS %h: BUSY 1 with no pass", value));
    if (accepted_before - ended_by >= 2 && !value[1])
      fail($sformatf("STATUS %h: PENDING 0 with a pass queued", value));
    if (accepted_by - ended_before <= 1 && value[1])
      fail($sformatf("STATUS %h: PENDING 1 with no pass queued", value));
    if (count < (ended_before & 16'hffff) || count > ended_by)
      fail($sformatf("STATUS %h: PASS_COUNT %0d, expected %0d to %0d", value, count, ended_before, ended_by));
    check_sticky("DONE", value[2], end_cycle, done_clear_start, done_clear_end, c0, c1);
    check_sticky("AXI_ERROR", value[3], error_beat_cycle, error_clear_start, error_clear_end, c0, c1);
    check_decode_error(value[4], c0, c1);
  endtask

  // DECODE_ERROR against the DECERR beats, naming a SLVERR beat that could have set it
  task automatic check_decode_error(bit value, longint c0, longint c1);
    longint set_before = latest_until(decode_beat_cycle, c0 - 2);
    longint set_by = latest_until(decode_beat_cycle, c1);
    longint slverr_by = latest_until(slverr_beat_cycle, c1);
    bit must_set = set_before >= 0 && (decode_clear_end < 0 || decode_clear_end + 4 < set_before);
    bit must_clear = set_by < 0 || (decode_clear_start >= 0 && set_by + 4 < decode_clear_start);
    if (must_set && !value)
      fail($sformatf("STATUS.DECODE_ERROR not set by a DECERR beat at cycle %0d (read from %0d)", set_before, c0));
    if (must_clear && value && slverr_by >= 0 && slverr_by >= decode_clear_start)
      fail($sformatf({"STATUS.DECODE_ERROR set by a SLVERR beat at cycle %0d, no DECERR beat since reset or clear ",
                      "(read from %0d)"}, slverr_by, c0));
    else if (must_clear && value)
      fail($sformatf("STATUS.DECODE_ERROR is 1 with no DECERR beat since reset or clear (read from %0d)", c0));
  endtask

  task automatic read_status(output logic [31:0] value);
    read_register(STATUS_ADDRESS, value);
  endtask

  // Passes of the vector file
  task automatic load_vectors();
    string case_name = test_name.substr(0, 11) == "decode_error" ? "axi_error" : test_name;
    string path = {"tests/cases/", case_name, ".hex"};
    string fills_path = {"tests/cases/", case_name, "_fills.hex"};
    int handle;
    int index = 1;
    void'($value$plusargs("vectors=%s", path));
    void'($value$plusargs("fills=%s", fills_path));
    fill_slots.load(fills_path);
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
      logic [7:0] columns;
      logic [7:0] rows;
      if (index + 8 >= VECTOR_WORDS) begin
        fail($sformatf("%s: file too long", path));
        finish_run();
      end
      for (int r = 0; r < 6; r++)
        pass_descriptor[p][r] = vectors[index + r][31:0];
      pass_flags[p] = vectors[index + 6];
      pass_beats[p] = int'(vectors[index + 7]);
      pass_offset[p] = index + 8;
      columns = pass_descriptor[p][5][23:16];
      rows = pass_descriptor[p][5][31:24];
      pass_samples[p] = 256 * int'(columns) * int'(rows);
      if (pass_beats[p] != (pass_samples[p] + 5) / 6 || pass_offset[p] + pass_beats[p] > VECTOR_WORDS) begin
        fail($sformatf("%s: pass %0d has %0d beats for %0d samples", path, p, pass_beats[p], pass_samples[p]));
        finish_run();
      end
      for (int b = 0; b < pass_beats[p]; b++) begin
        if (vectors[pass_offset[p] + b] == UNUSED_WORD) begin
          fail($sformatf("%s: pass %0d ends early", path, p));
          finish_run();
        end
      end
      index = pass_offset[p] + pass_beats[p];
      fabric.set_frame(p, {pass_descriptor[p][1][7:0], pass_descriptor[p][0][31:6], 6'b0},
                       pass_descriptor[p][2][15:0], pass_descriptor[p][3][7:0], pass_descriptor[p][3][24:16],
                       pass_flags[p][0]);
      $display("pass %0d: SRC_SIZE %h FACE %h REGION %h flags %0h, %0d beats", p, pass_descriptor[p][3],
               pass_descriptor[p][4], pass_descriptor[p][5], pass_flags[p], pass_beats[p]);
    end
    if (vectors[index] != UNUSED_WORD) begin
      fail($sformatf("%s: words after the last pass", path));
      finish_run();
    end
  endtask

  task automatic program_pass(int p, bit check = 1);
    for (int r = 0; r < 6; r++)
      write_register(descriptor_address[r], pass_descriptor[p][r]);
    if (check)
      for (int r = 0; r < 6; r++)
        expect_register(descriptor_address[r], pass_descriptor[p][r] & descriptor_mask[r], "after programming");
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_not_pending();
    logic [31:0] status;
    forever begin
      read_status(status);
      if (!status[1])
        break;
      wait_clk(40);
    end
  endtask

  task automatic wait_passes_ended(int count);
    while (end_cycle.size() < count)
      @(posedge clk);
  endtask

  // Run passes back to back, each queued while the one before runs
  task automatic run_passes(int first, int last);
    int base = end_cycle.size();
    for (int p = first; p <= last; p++) begin
      if (p > first)
        wait_not_pending();
      program_pass(p, test_name != "workload" && test_name != "lru");
      start_pass(1);
      $display("pass %0d started (%0t)", p, $realtime);
    end
    wait_passes_ended(base + last - first + 1);
  endtask

  task automatic check_final_status(int passes, bit errors_expected);
    logic [31:0] status;
    wait_clk(4);
    read_status(status);
    if (status[0] || status[1] || !status[2] || status[31:16] != 16'(passes) || status[3] != errors_expected)
      fail($sformatf("final STATUS %h, expected DONE 1, AXI_ERROR %0d, PASS_COUNT %0d", status, errors_expected,
                     passes));
    write_register(STATUS_ADDRESS, 32'hc);
    read_status(status);
    if (status[3:0] != 0)
      fail($sformatf("STATUS %h after clearing DONE and AXI_ERROR", status));
  endtask

  task automatic core_reset_pulse(real length_ns);
    real since;
    since = $realtime - last_clk_rise;
    if (since < 0.05)
      #(0.05);
    else if (period_ns - since < 0.05)
      #(0.1);
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic apb_reset_pulse(real length_ns);
    real since;
    since = $realtime - last_pclk_rise;
    if (since < 0.05)
      #(0.05);
    else if (2.0 * apb_half_ns - since < 0.05)
      #(0.1);
    apb_presetn = 0;
    #(length_ns);
    apb_presetn = 1;
  endtask

  // Put a reset where reads are outstanding, so that the fabric must drop them
  task automatic wait_reads_outstanding();
    for (int i = 0; i < 5000 && fabric.bursts.size() == 0 && is_running(); i++)
      @(posedge clk);
    if (fabric.bursts.size() == 0)
      $display("note: no read outstanding at the reset");
    else
      $display("reset with %0d reads outstanding", fabric.bursts.size());
  endtask

  task automatic wait_beats(int beats);
    longint target = beats_accepted + beats;
    while (beats_accepted < target && is_running())
      @(posedge clk);
  endtask

  // Runs

  task automatic run_workload();
    real figure;
    ready_mode = READY_ALWAYS;
    run_passes(0, pass_total - 1);
    check_final_status(pass_total, 0);
    figure = real'(samples_accepted) / real'(last_beat_cycle - first_ar_cycle);
    $display("workload: %0d samples from cycle %0d to %0d", samples_accepted, first_ar_cycle, last_beat_cycle);
    $display("FIGURE samples_per_cycle %.4f", figure);
  endtask

  task automatic run_plain(int mode);
    ready_mode = mode;
    run_passes(0, pass_total - 1);
    ready_mode = READY_ALWAYS;
    check_final_status(pass_total, 0);
  endtask

  task automatic run_axi_error();
    logic [31:0] status;
    ready_mode = READY_RANDOM;
    for (int p = 0; p < pass_total; p++) begin
      program_pass(p);
      start_pass(1);

      // Clear AXI_ERROR while error beats still arrive
      while (end_cycle.size() < p + 1) begin
        write_register(STATUS_ADDRESS, 32'h8);
        read_status(status);
        wait_clk(apb_random(300));
      end
      wait_clk(4);
      read_status(status);
      if (!status[2])
        fail($sformatf("STATUS %h: DONE 0 after pass %0d", status, p));
        write_register(STATUS_ADDRESS, 32'hc);
      read_status(status);
      if (status[3:2] != 0)
        fail($sformatf("STATUS %h after clearing", status));
    end
    if (error_beat_cycle.size() == 0)
      fail("no error beat reached the design");
    $display("axi_error: %0d error beats delivered", error_beat_cycle.size());
    if (fabric.error_beats == 0)
      fail("fabric gave no error response");
  endtask

  // Registers, START checks, PENDING and the staging lock
  task automatic check_reset_values();
    expect_register(ID_ADDRESS, ID_VALUE, "ID");
    expect_register(CONTROL_ADDRESS, 0, "CONTROL");
    expect_register(STATUS_ADDRESS, 0, "STATUS after reset");
    for (int r = 0; r < 6; r++)
      expect_register(descriptor_address[r], 0, "after reset");
  endtask

  task automatic check_unmapped(logic [11:0] address);
    logic [31:0] data;
    read_register(address, data, 1);
    write_register(address, 32'hffff_ffff, 1);
  endtask

  task automatic invalid_start(int r, logic [31:0] value, string what);
    logic [31:0] status;
    longint ar_before = ar_handshakes;
    longint beats_before = beats_accepted;
    int accepted_before = accept_cycle.size();
    int ended_before = end_cycle.size();
    write_register(descriptor_address[r], value);
    start_in_flight = 1;
    begin
      logic [31:0] rdata;
      bit slverr;
      int outcome;
      longint c0;
      longint c1;
      apb_transfer(1, CONTROL_ADDRESS, 32'h1, rdata, slverr, outcome, c0, c1);
      if (outcome == COMPLETE && !slverr) begin
        accept_cycle.push_back(c1);
        fail($sformatf("START accepted with %s", what));
      end
    end
    start_in_flight = 0;
    read_status(status);
    if (accepted_before == ended_before && (ar_handshakes != ar_before || beats_accepted != beats_before))
      fail($sformatf("traffic after START with %s", what));
  endtask

  function automatic logic [31:0] region_value(logic [7:0] rows, logic [7:0] columns, logic [6:0] row0,
                                               logic [6:0] column0);
    return {rows, columns, 1'b0, row0, 1'b0, column0};
  endfunction

  task automatic start_checks(int p);
    logic [31:0] valid [6];
    for (int r = 0; r < 6; r++)
      valid[r] = pass_descriptor[p][r];
    program_pass(p, 0);

    // FACE: FACE_ID, PLANE, FACE_TILES
    invalid_start(4, {valid[4][31:3], 3'd6}, "FACE_ID 6");
    invalid_start(4, {valid[4][31:3], 3'd7}, "FACE_ID 7");
    invalid_start(4, {valid[4][31:6], 2'd3, valid[4][3:0]}, "PLANE 3");
    invalid_start(4, {valid[4][31:16], 8'd0, valid[4][7:0]}, "FACE_TILES 0");
    invalid_start(4, {valid[4][31:16], 8'd129, valid[4][7:0]}, "FACE_TILES 129");
    invalid_start(4, {valid[4][31:16], 8'd255, valid[4][7:0]}, "FACE_TILES 255");
    write_register(FACE_ADDRESS, valid[4]);

    // SRC_SIZE and SRC_STRIDE
    invalid_start(3, {valid[3][31:8], 8'd0}, "WIDTH_TILES 0");
    write_register(STRIDE_ADDRESS, 32'd200);
    invalid_start(3, {valid[3][31:8], 8'd161}, "WIDTH_TILES 161");
    invalid_start(3, {valid[3][31:25], 9'd0, valid[3][15:0]}, "HEIGHT_TILES 0");
    invalid_start(3, {valid[3][31:25], 9'd257, valid[3][15:0]}, "HEIGHT_TILES 257");
    invalid_start(3, {valid[3][31:25], 9'd511, valid[3][15:0]}, "HEIGHT_TILES 511");
    write_register(SIZE_ADDRESS, valid[3]);
    invalid_start(2, 32'(valid[3][7:0]) - 1, "SRC_STRIDE one below WIDTH_TILES");
    invalid_start(2, 32'h0, "SRC_STRIDE 0");
    write_register(STRIDE_ADDRESS, valid[2]);

    // REGION
    invalid_start(5, region_value(1, 0, valid[5][14:8], valid[5][6:0]), "COLS 0");
    invalid_start(5, region_value(0, 1, valid[5][14:8], valid[5][6:0]), "ROWS 0");
    invalid_start(5, region_value(1, valid[4][15:8] + 8'd1, 0, 0), "COLS one over FACE_TILES");
    invalid_start(5, region_value(1, 2, 0, 7'(valid[4][15:8] - 8'd1)), "COL0 + COLS one over FACE_TILES");
    invalid_start(5, region_value(2, 1, 7'(valid[4][15:8] - 8'd1), 0), "ROW0 + ROWS one over FACE_TILES");
    invalid_start(5, region_value(1, 255, 0, 1), "COL0 1 and COLS 255");
    invalid_start(5, region_value(255, 1, 1, 0), "ROW0 1 and ROWS 255");
    write_register(REGION_ADDRESS, valid[5]);
  endtask

  task automatic boundary_start(logic [31:0] values [6], string what);
    logic [31:0] status;
    logic [31:0] data;
    for (int r = 0; r < 6; r++)
      write_register(descriptor_address[r], values[r]);
    start_pass(1);
    read_status(status);
    if (status[1:0] != 2'b11)
      fail($sformatf("STATUS %h after START with %s queued", status, what));

    // Staging lock while a pass is pending
    for (int r = 0; r < 6; r++) begin
      write_register(descriptor_address[r], ~values[r], 1);
      expect_register(descriptor_address[r], values[r] & descriptor_mask[r], "locked while PENDING");
    end
    start_pass(0);
    write_register(ID_ADDRESS, 32'h0);
    expect_register(ID_ADDRESS, ID_VALUE, "after a write");
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] boundary [6];
    ready_mode = READY_ALWAYS;

    $display("apb: reset values and unmapped addresses");
    check_reset_values();
    check_unmapped(12'h00c);
    check_unmapped(12'h028);
    check_unmapped(12'h02c);
    check_unmapped(12'h100);
    check_unmapped(12'h810);
    check_unmapped(12'hffc);
    check_reset_values();

    $display("apb: read and write every register");
    for (int r = 0; r < 6; r++) begin
      write_register(descriptor_address[r], 32'hffff_ffff);
      expect_register(descriptor_address[r], descriptor_mask[r], "all ones");
    end
    for (int r = 0; r < 6; r++)
      expect_register(descriptor_address[r], descriptor_mask[r], "all ones, again");
    for (int trial = 0; trial < 3; trial++) begin
      logic [31:0] pattern [6];
      for (int r = 0; r < 6; r++) begin
        pattern[r] = apb_random(32'hffff_ffff) ^ (apb_random(2) << 31);
        write_register(descriptor_address[r] | 12'(apb_random(4)), pattern[r]);
      end
      for (int r = 0; r < 6; r++)
        expect_register(descriptor_address[r] | 12'(apb_random(4)), pattern[r] & descriptor_mask[r], "pattern");
    end
    write_register(ID_ADDRESS, 32'h0);
    expect_register(ID_ADDRESS, ID_VALUE, "after a write");
    write_register(STATUS_ADDRESS, 32'hffff_ffff);
    expect_register(STATUS_ADDRESS, 0, "after writing ones");
    write_register(CONTROL_ADDRESS, 32'hffff_fffe);
    expect_register(CONTROL_ADDRESS, 0, "after writing");
    expect_register(STATUS_ADDRESS, 0, "after a write of CONTROL without START");
    for (int r = 0; r < 6; r++) begin
      write_register(descriptor_address[r], 0);
      expect_register(descriptor_address[r], 0, "zero");
    end

    $display("apb: START checks with no pass");
    start_checks(0);
    wait_clk(200);
    if (ar_handshakes != 0 || beats_accepted != 0)
      fail("traffic after rejected STARTs");

    $display("apb: START checks while a pass runs");
    ready_mode = READY_LOW;
    program_pass(0);
    start_pass(1);
    wait_clk(300);
    read_register(STATUS_ADDRESS, data);
    if (data[1:0] != 2'b01)
      fail($sformatf("STATUS %h while pass 0 is held", data));
    start_checks(1);
    read_register(STATUS_ADDRESS, data);
    if (data[1:0] != 2'b01)
      fail($sformatf("STATUS %h after rejected STARTs", data));

    $display("apb: largest valid descriptors, PENDING and the staging lock");
    boundary = '{32'hffff_ffc0, 32'h0000_00ff, 32'd160, {7'd0, 9'd256, 8'd0, 8'd160},
                 {16'd0, 8'd128, 2'b00, 2'd2, 1'b0, 3'd5}, 32'h0};
    boundary[5] = region_value(1, 8, 127, 120);
    boundary_start(boundary, "the largest sizes");
    core_reset_pulse(100.0);
    wait_clk(100);
    check_reset_values();

    $display("apb: smallest valid descriptors");
    program_pass(0);
    start_pass(1);
    boundary = '{32'h0, 32'h0, 32'd1, {7'd0, 9'd1, 8'd0, 8'd1}, {16'd0, 8'd1, 2'b00, 2'd0, 1'b0, 3'd0}, 32'h0};
    boundary[5] = region_value(1, 1, 0, 0);
    boundary_start(boundary, "the smallest sizes");
    core_reset_pulse(100.0);
    wait_clk(100);
    check_reset_values();

    $display("apb: pass 0 with pass 1 queued");
    ready_mode = READY_LOW;
    program_pass(0);
    start_pass(1);
    wait_clk(200);
    program_pass(1);
    start_pass(1);
    read_register(STATUS_ADDRESS, data);
    if (data[1:0] != 2'b11)
      fail($sformatf("STATUS %h with pass 1 queued", data));
    for (int r = 0; r < 6; r++) begin
      write_register(descriptor_address[r], ~pass_descriptor[1][r], 1);
      expect_register(descriptor_address[r], pass_descriptor[1][r] & descriptor_mask[r], "locked while PENDING");
    end
    start_pass(0);
    ready_mode = READY_RANDOM;
    wait_passes_ended(1);
    wait_not_pending();

    // The running pass keeps its own copy
    for (int r = 0; r < 6; r++) begin
      value = apb_random(32'hffff_ffff);
      write_register(descriptor_address[r], value);
      expect_register(descriptor_address[r], value & descriptor_mask[r], "while pass 1 runs");
    end
    wait_passes_ended(2);
    ready_mode = READY_ALWAYS;
    wait_clk(4);
    read_register(STATUS_ADDRESS, data);
    if (data !== 32'h0002_0004)
      fail($sformatf("STATUS %h after two passes, expected 00020004", data));
    write_register(STATUS_ADDRESS, 32'h0);
    expect_register(STATUS_ADDRESS, 32'h0002_0004, "after writing 0");
    write_register(STATUS_ADDRESS, 32'h8);
    expect_register(STATUS_ADDRESS, 32'h0002_0004, "after clearing AXI_ERROR");
    write_register(STATUS_ADDRESS, 32'h4);
    expect_register(STATUS_ADDRESS, 32'h0002_0000, "after clearing DONE");
  endtask

  // Core reset in each cycle of a register access
  task automatic core_reset_during_access(bit write, logic [11:0] address, real offset, logic [31:0] old_value,
                                          logic [31:0] new_value);
    logic [31:0] rdata;
    bit slverr;
    int outcome;
    longint c0;
    longint c1;
    if (address == CONTROL_ADDRESS)
      start_in_flight = 1;
    @(negedge apb_pclk);
    fork
      apb_transfer(write, address, new_value, rdata, slverr, outcome, c0, c1);
      begin
        #(offset);
        core_reset_pulse(40.0);
      end
    join
    if (outcome != COMPLETE)
      fail($sformatf("%s of %h with a core reset at %.2f ns did not complete", write ? "write" : "read", address,
                     offset));
    else if (!write && !slverr && rdata !== old_value)
      fail($sformatf("read of %h with a core reset at %.2f ns: %h, expected %h or pslverr", address, offset,
                     rdata, old_value));
    wait_clk(80);
    start_in_flight = 0;
    forget_passes();
    expect_register(address, address == ID_ADDRESS ? ID_VALUE : 0, "after a core reset");
  endtask

  task automatic access_after_core_reset(bit write, int delay_cycles);
    logic [31:0] rdata;
    bit slverr;
    int outcome;
    longint c0;
    longint c1;
    logic [31:0] value = 32'h0000_5a00 | apb_random(256);
    @(negedge apb_pclk);
    #(0.3 + 0.01 * apb_random(400));
    core_reset_pulse(40.0);
    repeat (delay_cycles) @(posedge apb_pclk);
    apb_transfer(write, write ? STRIDE_ADDRESS : ID_ADDRESS, value, rdata, slverr, outcome, c0, c1);
    if (outcome != COMPLETE) begin
      fail($sformatf("access %0d cycles after a core reset did not complete", delay_cycles));
    end
    else if (delay_cycles >= 5 && slverr) begin
      fail($sformatf("access %0d cycles after a core reset: pslverr", delay_cycles));
    end
    else if (!write && !slverr && rdata !== ID_VALUE) begin
      fail($sformatf("ID read %0d cycles after a core reset: %h", delay_cycles, rdata));
    end
    if (write) begin
      wait_clk(40);
      expect_register(STRIDE_ADDRESS, slverr ? 0 : value, "written just after a core reset");
      write_register(STRIDE_ADDRESS, 0);
    end
  endtask

  // Core reset in each cycle of a read of ID, with a second read of ID back to back
  // When the core performs the first read just before its reset, the second read starts while the first one's
  // acknowledge is still crossing back. An error completion there must not show the ID that the core holds.
  task automatic core_reset_back_to_back(real offset, ref int errors_seen);
    logic [31:0] first_data;
    logic [31:0] second_data;
    bit first_error;
    bit second_error;
    int first_outcome;
    int second_outcome;
    longint c0;
    longint c1;
    @(negedge apb_pclk);
    fork
      begin
        apb_transfer(0, ID_ADDRESS, 0, first_data, first_error, first_outcome, c0, c1, 1);
        apb_transfer(0, ID_ADDRESS, 0, second_data, second_error, second_outcome, c0, c1);
      end
      begin
        #(offset);
        core_reset_pulse(40.0);
      end
    join
    if (first_outcome != COMPLETE || second_outcome != COMPLETE)
      fail($sformatf("back-to-back reads with a core reset at %.2f ns did not complete", offset));
    if (first_outcome == COMPLETE && !first_error && first_data !== ID_VALUE)
      fail($sformatf("first read of ID with a core reset at %.2f ns: %h", offset, first_data));
    if (second_outcome == COMPLETE && !second_error && second_data !== ID_VALUE)
      fail($sformatf("back-to-back read of ID with a core reset at %.2f ns: %h", offset, second_data));
    if (first_outcome == COMPLETE && !first_error && second_outcome == COMPLETE && second_error)
      errors_seen++;
    wait_clk(80);
    forget_passes();
    expect_register(ID_ADDRESS, ID_VALUE, "after back-to-back reads cut by a core reset");
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    ready_mode = READY_RANDOM;

    $display("reset_core: core reset in mid-traffic");
    program_pass(0);
    start_pass(1);
    wait_beats(pass_beats[0] / 3);
    wait_reads_outstanding();
    core_reset_pulse(40.0);
    wait_clk(80);
    check_reset_values();

    $display("reset_core: core reset in each cycle of a register read and write");
    for (int step = 0; step < 19; step++) begin
      real offset = 5.0 * step + 0.001 * apb_random(4000);
      // A read of ID first leaves non-zero data held in the core, which an error completion must not show
      write_register(STRIDE_ADDRESS, 32'h1234 + step);
      read_register(ID_ADDRESS, data);
      core_reset_during_access(0, STRIDE_ADDRESS, offset, 32'h1234 + step, 0);
      read_register(ID_ADDRESS, data);
      core_reset_during_access(0, ID_ADDRESS, offset, ID_VALUE, 0);
      write_register(STRIDE_ADDRESS, 32'h4321 + step);
      read_register(ID_ADDRESS, data);
      core_reset_during_access(1, STRIDE_ADDRESS, offset, 32'h4321 + step, 32'h7000 + step);
      program_pass(0, 0);
      read_register(ID_ADDRESS, data);
      core_reset_during_access(1, CONTROL_ADDRESS, offset, 0, 1);
      wait_clk(100);
      read_register(STATUS_ADDRESS, data);
      if (data !== 0)
        fail($sformatf("STATUS %h after START was cut by a core reset", data));
    end

    $display("reset_core: accesses right after a core reset");
    for (int delay = 0; delay < 7; delay++) begin
      access_after_core_reset(1, delay);
      access_after_core_reset(0, delay);
    end

    $display("reset_core: core reset in each cycle of two back-to-back reads");
    begin
      int errors_seen = 0;
      for (int step = 0; step < 12; step++)
        core_reset_back_to_back(5.0 * step + 0.001 * apb_random(4000), errors_seen);
      $display("reset_core: %0d of 12 second reads ended with pslverr after a first read without", errors_seen);
    end

    $display("reset_core: passes again");
    forget_passes();
    run_passes(0, pass_total - 1);
    check_final_status(pass_total, 0);
  endtask

  // APB reset in each cycle of a register access, while a pass runs
  task automatic apb_reset_during_access(bit write, real offset, logic [31:0] old_value, logic [31:0] new_value);
    logic [31:0] rdata;
    bit slverr;
    int outcome;
    longint c0;
    longint c1;
    logic [31:0] first;
    @(negedge apb_pclk);
    fork
      apb_transfer(write, STRIDE_ADDRESS, new_value, rdata, slverr, outcome, c0, c1);
      begin
        #(offset);
        apb_reset_pulse(40.0);
      end
    join
    if (outcome == STALLED)
      fail($sformatf("%s with an APB reset at %.2f ns stalled", write ? "write" : "read", offset));
    else if (outcome == COMPLETE && !write && !slverr && rdata !== old_value)
      fail($sformatf("read with an APB reset at %.2f ns: %h, expected %h", offset, rdata, old_value));
    if (!apb_presetn)
      @(posedge apb_presetn);

    // Access in the first cycle after the reset
    apb_transfer(0, STRIDE_ADDRESS, 0, first, slverr, outcome, c0, c1);
    if (outcome != COMPLETE)
      fail("read just after an APB reset did not complete");
    else if (slverr)
      fail("read just after an APB reset: pslverr");
    else if (first != old_value && !(write && first == new_value))
      fail($sformatf("SRC_STRIDE %h after an APB reset, expected %h or %h", first, old_value, new_value));
    expect_register(STRIDE_ADDRESS, first, "a second time after an APB reset");
  endtask

  task automatic run_reset_apb();
    ready_mode = READY_SPARSE;
    watchdog_limit = 20000;

    $display("reset_apb: APB reset in mid-pass");
    program_pass(0);
    start_pass(1);
    wait_beats(10);
    apb_reset_pulse(40.0);
    repeat (5) @(posedge apb_pclk);
    expect_register(REGION_ADDRESS, pass_descriptor[0][5] & descriptor_mask[5], "after an APB reset");

    $display("reset_apb: APB reset in each cycle of a register access");
    for (int step = 0; step < 19; step++) begin
      real offset = 5.0 * step + 0.001 * apb_random(4000);
      logic [31:0] old_value = 32'h2000 + step;
      write_register(STRIDE_ADDRESS, old_value);
      apb_reset_during_access(0, offset, old_value, old_value);
      apb_reset_during_access(1, offset, old_value, 32'h3000 + step);
    end
    if (end_cycle.size() > 0)
      $display("note: pass 0 ended during the APB reset trials");

    $display("reset_apb: pass 1 queued, APB reset while it runs");
    ready_mode = READY_RANDOM;
    program_pass(1);
    start_pass(1);
    wait_passes_ended(1);
    wait_beats(pass_beats[1] / 3);
    apb_reset_pulse(40.0);
    wait_passes_ended(2);
    ready_mode = READY_ALWAYS;
    check_final_status(2, 0);
  endtask

  task automatic run_reset_both();
    ready_mode = READY_RANDOM;
    $display("reset_both: both resets in mid-traffic");
    program_pass(0);
    start_pass(1);
    wait_beats(pass_beats[0] / 2);
    wait_reads_outstanding();
    fork
      core_reset_pulse(40.0);
      apb_reset_pulse(40.0);
    join
    wait_clk(80);
    check_reset_values();
    run_passes(0, pass_total - 1);
    check_final_status(pass_total, 0);
  endtask

  // DECODE_ERROR: ID, error beats released one at a time, clears and a mixed stream
  task automatic check_id();
    logic [31:0] data;
    read_register(ID_ADDRESS, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID read 0x%08h expected 0x%04h_%04h", data, ID_VALUE[31:16], ID_VALUE[15:0]));
  endtask

  task automatic expect_error_bits(bit axi_error, bit decode_error, string decode_what, string step);
    logic [31:0] status;
    wait_clk(4);
    read_status(status);
    if (status[4] != decode_error)
      fail($sformatf("STATUS.DECODE_ERROR %s: read %0d, expected %0d (STATUS %h)", decode_what, status[4],
                     decode_error, status));
    if (status[3] != axi_error)
      fail($sformatf("STATUS.AXI_ERROR %s: read %0d, expected %0d (STATUS %h)", step, status[3], axi_error,
                     status));
  endtask

  task automatic wait_held();
    for (int i = 0; i < 20000 && fabric.held_beats() == 0; i++)
      @(posedge clk);
    if (fabric.held_beats() == 0) begin
      fail("no held error beat to release");
      finish_run();
    end
  endtask

  // Release one held error beat with the given response and wait until it is taken
  task automatic release_error(logic [1:0] response);
    int beats_before = error_beat_cycle.size();
    wait_held();
    @(negedge clk);
    fabric.release_response = response;
    fabric.release_count = 1;
    for (int i = 0; i < 5000 && error_beat_cycle.size() == beats_before; i++)
      @(posedge clk);
    if (error_beat_cycle.size() == beats_before) begin
      fail("released error beat not taken");
      finish_run();
    end
  endtask

  // Clear bits 3 and 4 with a DECERR beat released a given number of clk cycles after the setup phase starts
  // The beat's cycle is returned relative to the first clk edge after the apb_pclk edge that takes the setup
  // phase, where the request starts to cross, so that trials with the same offset meet the clear alike.
  task automatic clear_against_beat(int delay, output int offset, output logic [31:0] status);
    longint request_cycle = 0;
    int beats_before;
    wait_held();
    fabric.quiet = 1;
    wait (!fabric.present_valid);
    wait_clk(4);
    beats_before = error_beat_cycle.size();
    fork
      write_register(STATUS_ADDRESS, 32'h18);
      begin
        wait (apb_psel);
        @(posedge apb_pclk);
        @(posedge clk);
        @(negedge clk);
        request_cycle = cycle;
      end
      begin
        wait (apb_psel);
        @(negedge clk);
        repeat (delay) @(negedge clk);
        fabric.release_response = 2'd3;
        fabric.release_count = 1;
        for (int i = 0; i < 5000 && error_beat_cycle.size() == beats_before; i++)
          @(posedge clk);
      end
    join
    if (error_beat_cycle.size() == beats_before) begin
      fail("released error beat not taken");
      finish_run();
    end
    offset = int'(error_beat_cycle[beats_before] - request_cycle);
    wait_clk(8);
    read_status(status);
    fabric.quiet = 0;
  endtask

  // Sweep the beat across the clear until AXI_ERROR has read 0 and then 1 four times, then repeat the delay
  // that met the clear four times. The clear reaches the core through a synchronizer, so its cycle cannot be
  // seen at the ports. A set of AXI_ERROR in the cycle of its clear wins, so the lowest offset at which it
  // reads 1 is that cycle. This assumes that a DECERR beat sets both bits in the same cycle.
  task automatic same_cycle_sweep();
    int delays[$];
    int offsets[$];
    bit axi_bits[$];
    bit decode_bits[$];
    int last_clear;
    int first_set;
    bit zero_seen = 0;
    int ones_after = 0;
    int hits = 0;
    int hit_delay;
    bit hit;
    bit axi_bit;

    // Sweep
    for (int delay = 0; delay < 80 && ones_after < 4; delay++) begin
      sweep_trial(delay, delays, offsets, axi_bits, decode_bits, axi_bit);
      if (!axi_bit) begin
        zero_seen = 1;
        ones_after = 0;
      end
      else if (zero_seen) begin
        ones_after++;
      end
    end

    // Repeat the delay that met the clear
    hit_delay = find_hit_delay(delays, offsets, axi_bits);
    for (int again = 0; again < 4 && hit_delay >= 0; again++)
      sweep_trial(hit_delay, delays, offsets, axi_bits, decode_bits, axi_bit);

    // Judge each trial against AXI_ERROR, which the same beat and write set and clear
    boundary(offsets, axi_bits, last_clear, first_set);
    if (last_clear + 1 != first_set)
      $display("note: STATUS bit 3 read 0 up to offset %0d and 1 from offset %0d", last_clear, first_set);
    foreach (offsets[i]) begin
      hit = last_clear + 1 == first_set && offsets[i] == first_set;
      if (hit)
        hits++;
      if (hit && !decode_bits[i])
        fail($sformatf({"STATUS.DECODE_ERROR set and clear in the same cycle: read 0, expected 1 ",
                        "(trial %0d, beat %0d cycles after the request edge, AXI_ERROR 1)"}, i, offsets[i]));
      else if (decode_bits[i] != axi_bits[i])
        fail($sformatf({"STATUS.DECODE_ERROR %0d but AXI_ERROR %0d after a clear of both ",
                        "(trial %0d, DECERR beat %0d cycles after the request edge)"}, decode_bits[i], axi_bits[i],
                       i, offsets[i]));
    end
    $display("decode_error: set and clear met in the same cycle in %0d of %0d trials", hits, offsets.size());
    if (hits == 0)
      fail("STATUS.DECODE_ERROR set and clear in the same cycle never hit by the sweep");
  endtask

  task automatic sweep_trial(int delay, ref int delays[$], ref int offsets[$], ref bit axi_bits[$],
                             ref bit decode_bits[$], output bit axi_bit);
    int offset;
    logic [31:0] status;
    clear_against_beat(delay, offset, status);
    delays.push_back(delay);
    offsets.push_back(offset);
    axi_bits.push_back(status[3]);
    decode_bits.push_back(status[4]);
    axi_bit = status[3];
    $display("decode_error: delay %0d, beat %0d cycles after the clear's request edge, STATUS bits 4:3 %b%b",
             delay, offset, status[4], status[3]);
    wait_clk(100 + apb_random(100));
  endtask

  // Highest offset at which AXI_ERROR read 0 and lowest at which it read 1
  function automatic void boundary(ref int offsets[$], ref bit axi_bits[$], output int last_clear,
                                   output int first_set);
    last_clear = -1000;
    first_set = 1000;
    foreach (offsets[i]) begin
      if (!axi_bits[i] && offsets[i] > last_clear)
        last_clear = offsets[i];
      if (axi_bits[i] && offsets[i] < first_set)
        first_set = offsets[i];
    end
  endfunction

  // Delay of the first trial whose beat met the clear, or -1
  function automatic int find_hit_delay(ref int delays[$], ref int offsets[$], ref bit axi_bits[$]);
    int last_clear;
    int first_set;
    boundary(offsets, axi_bits, last_clear, first_set);
    if (last_clear + 1 == first_set)
      foreach (offsets[i])
        if (offsets[i] == first_set)
          return delays[i];
    return -1;
  endfunction

  task automatic run_decode_error();
    logic [31:0] status;
    int decode_before;
    int slverr_before;
    ready_mode = READY_RANDOM;
    watchdog_limit = 20000;

    $display("decode_error: ID");
    check_id();

    $display("decode_error: SLVERR beats alone in mid-traffic");
    fabric.error_mode = fabric.ERRORS_SLVERR;
    program_pass(0);
    start_pass(1);
    wait_not_pending();
    program_pass(1);
    start_pass(1);
    while (slverr_beat_cycle.size() < 6 && is_running()) begin
      read_status(status);
      wait_clk(apb_random(200));
    end
    if (slverr_beat_cycle.size() == 0)
      fail("no SLVERR beat reached the design");
    expect_error_bits(1, 0, "set by a SLVERR beat", "after SLVERR beats");

    $display("decode_error: error beats released one at a time");
    fabric.hold_errors = 1;
    write_register(STATUS_ADDRESS, 32'h18);
    expect_error_bits(0, 0, "clear: not cleared by a write of 1 to bits 3 and 4",
                      "after a write of 1 to bits 3 and 4");
    release_error(2'd2);
    expect_error_bits(1, 0, "set by a SLVERR beat", "after a SLVERR beat");
    release_error(2'd3);
    expect_error_bits(1, 1, "not set by a DECERR beat", "after a DECERR beat");

    $display("decode_error: each bit cleared alone");
    write_register(STATUS_ADDRESS, 32'h10);
    expect_error_bits(1, 0, "clear: not cleared by a write of 1 to bit 4", "after a write of 1 to bit 4 alone");
    release_error(2'd3);
    expect_error_bits(1, 1, "not set by a DECERR beat", "after a DECERR beat");
    write_register(STATUS_ADDRESS, 32'h8);
    expect_error_bits(0, 1, "clear: cleared by a write of 1 to bit 3 alone", "after a write of 1 to bit 3 alone");
    release_error(2'd2);
    expect_error_bits(1, 1, "clear: cleared by a SLVERR beat", "after a SLVERR beat");
    write_register(STATUS_ADDRESS, 32'h10);
    expect_error_bits(1, 0, "clear: not cleared by a write of 1 to bit 4", "after a write of 1 to bit 4 alone");
    write_register(STATUS_ADDRESS, 32'h8);
    expect_error_bits(0, 0, "clear: set again by a write of 1 to bit 3 alone", "after a write of 1 to bit 3 alone");

    $display("decode_error: set and clear in the same cycle");
    same_cycle_sweep();

    $display("decode_error: DECERR and SLVERR beats mixed in mid-traffic");
    decode_before = decode_beat_cycle.size();
    slverr_before = slverr_beat_cycle.size();
    fabric.error_mode = fabric.ERRORS_MIXED;
    fabric.hold_errors = 0;
    while (end_cycle.size() < 2) begin
      write_register(STATUS_ADDRESS, {27'd0, 2'(apb_random(4)), 3'd0});
      read_status(status);
      wait_clk(apb_random(300));
    end
    wait_clk(4);
    read_status(status);
    $display("decode_error: %0d DECERR and %0d SLVERR beats in the mixed traffic",
             decode_beat_cycle.size() - decode_before, slverr_beat_cycle.size() - slverr_before);
    if (decode_beat_cycle.size() == decode_before || slverr_beat_cycle.size() == slverr_before)
      fail("the mixed traffic lacks DECERR or SLVERR beats");
    write_register(STATUS_ADDRESS, 32'h1c);
    expect_register(STATUS_ADDRESS, 32'h0002_0000, "after clearing DONE, AXI_ERROR and DECODE_ERROR");
  endtask

  // DECODE_ERROR across resets, with DECERR beats on the first fill after each core reset
  // The first fill's zeros never reach the output, because out_ready stays low and a core reset ends the pass.
  task automatic first_fill_decode_error(string after);
    int beats_before = decode_beat_cycle.size();
    ready_mode = READY_LOW;
    fabric.first_fill_response = 2'd3;
    program_pass(0);
    start_pass(1);
    for (int i = 0; i < 20000 && decode_beat_cycle.size() == beats_before; i++)
      @(posedge clk);
    if (decode_beat_cycle.size() == beats_before)
      fail($sformatf("no DECERR beat on the first fill after %s", after));
    else
      $display("decode_error_reset: first fill after %s on ID %0d, DECERR beat at cycle %0d", after,
               fabric.first_fill_id, decode_beat_cycle[beats_before]);
    expect_error_bits(1, 1, {"not set by a DECERR beat on the first fill after ", after},
                      {"after a DECERR beat on the first fill after ", after});
    fabric.first_fill_response = 2'd0;
  endtask

  task automatic run_decode_error_reset();
    logic [31:0] status;
    watchdog_limit = 20000;
    fabric.error_mode = fabric.ERRORS_SLVERR;

    $display("decode_error_reset: ID and STATUS after the power-on reset");
    check_id();
    expect_error_bits(0, 0, "after rst_n at power-on", "after rst_n at power-on");

    $display("decode_error_reset: first fill after the power-on reset");
    first_fill_decode_error("the power-on reset");

    $display("decode_error_reset: APB reset alone");
    apb_reset_pulse(40.0);
    repeat (5) @(posedge apb_pclk);
    expect_error_bits(1, 1, "cleared by an APB reset alone", "after an APB reset alone");

    $display("decode_error_reset: core reset alone");
    core_reset_pulse(40.0);
    wait_clk(80);
    forget_passes();
    expect_error_bits(0, 0, "after rst_n alone", "after rst_n alone");
    check_reset_values();

    $display("decode_error_reset: first fill after a core reset");
    first_fill_decode_error("a core reset");

    $display("decode_error_reset: both resets");
    fork
      core_reset_pulse(40.0);
      apb_reset_pulse(40.0);
    join
    wait_clk(80);
    forget_passes();
    expect_error_bits(0, 0, "after rst_n with the APB reset", "after rst_n with the APB reset");

    $display("decode_error_reset: first fill after both resets");
    first_fill_decode_error("both resets");
    core_reset_pulse(40.0);
    wait_clk(80);
    forget_passes();
    expect_error_bits(0, 0, "after rst_n alone", "after rst_n alone");

    $display("decode_error_reset: passes with mixed error beats, then an APB reset alone");
    fabric.error_mode = fabric.ERRORS_MIXED;
    ready_mode = READY_RANDOM;
    run_passes(0, pass_total - 1);
    wait_clk(4);
    read_status(status);
    if (!status[4])
      fail("STATUS.DECODE_ERROR not set by a DECERR beat in the passes after the resets");
    apb_reset_pulse(40.0);
    repeat (5) @(posedge apb_pclk);
    expect_error_bits(1, 1, "cleared by an APB reset alone", "after an APB reset alone");
    write_register(STATUS_ADDRESS, 32'h1c);
    expect_register(STATUS_ADDRESS, {16'(pass_total), 16'h0},
                    "after clearing DONE, AXI_ERROR and DECODE_ERROR");
  endtask

  // Time limit
  initial begin
    real limit_ns;
    #1;
    limit_ns = test_name == "workload" ? 1_000_000.0 : 400_000.0;
    #(limit_ns);
    fail($sformatf("time limit of %.0f ns reached", limit_ns));
    finish_run();
  end

  // Main sequence
  initial begin
    real reset_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    clock_state = clock_state ^ (64'(seed) * 64'h94d049bb133111eb);
    $timeformat(-9, 3, " ns", 0);
    $display("test %s, seed %0d", test_name, seed);
    // Draw a different stream for each run and seed
    for (int i = 0; i < test_name.len(); i++)
      run_key = run_key * 64'd131 + 64'(test_name[i]);
    run_key = run_key + 64'(seed) * 64'h9e3779b97f4a7c15;
    apb_state = apb_state ^ (64'(seed) * 64'h9e3779b97f4a7c15);
    ready_state = ready_state ^ (64'(seed) * 64'hc2b2ae3d27d4eb4f);
    fabric.configure(test_name == "workload", run_key + 64'h100);
    reference_bus.configure(run_key + 64'h200);
    load_vectors();

    // Both resets from time zero
    rst_n = 0;
    apb_presetn = 0;
    reset_ns = test_name == "reset_both" ? 40.0 : 100.0;
    #(reset_ns);
    rst_n = 1;
    apb_presetn = 1;
    repeat (4) @(posedge clk);
    judging = 1;
    repeat (6) @(posedge apb_pclk);
    $display("%0t: out of reset, %s run", $realtime, test_name);

    case (test_name)
      "workload": run_workload();
      "random": run_plain(READY_RANDOM);
      "seam": run_plain(READY_RANDOM);
      "chroma": run_plain(READY_RANDOM);
      "lru": run_plain(READY_ALWAYS);
      "pole": begin
        watchdog_limit = 20000;
        run_plain(READY_STRETCHES);
      end
      "axi_error": run_axi_error();
      "apb": run_apb();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "decode_error": run_decode_error();
      "decode_error_reset": run_decode_error_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(20);
    $display("%0t: %s run complete", $realtime, test_name);
    finish_run();
  end

endmodule
