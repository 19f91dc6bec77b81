// STATUS bench at the ports

`timescale 1ns/1ps

module status_tb;

  localparam int VECTOR_WORDS = 1 << 12;
  localparam int MAX_PASSES = 4;
  localparam logic [63:0] UNUSED_WORD = 64'hffff_ffff_ffff_ffff;

  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] BASE_LO_ADDRESS = 12'h010;
  localparam logic [11:0] BASE_HI_ADDRESS = 12'h014;
  localparam logic [11:0] STRIDE_ADDRESS = 12'h018;
  localparam logic [11:0] SIZE_ADDRESS = 12'h01c;
  localparam logic [11:0] FACE_ADDRESS = 12'h020;
  localparam logic [11:0] REGION_ADDRESS = 12'h024;

  localparam int DONE_BIT = 2;
  localparam int AXI_ERROR_BIT = 3;
  localparam int COUNT_WRAP = 1 << 16;

  logic [11:0] descriptor_address [6] = '{BASE_LO_ADDRESS, BASE_HI_ADDRESS, STRIDE_ADDRESS, SIZE_ADDRESS,
                                          FACE_ADDRESS, REGION_ADDRESS};

  // Run options
  string test_name = "done";
  int    seed = 1;
  real   period_ns = 0.8;
  string vectors_path = "tb/cases/status.hex";
  int    sweep_delays = 24;
  int    wrap_passes = COUNT_WRAP + 4;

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
  logic         out_ready = 1;
  logic [63:0]  out_data;
  logic [511:0] ref_in = 0;
  logic [511:0] ref_out;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [16:0]  scan_in = 0;
  logic [16:0]  scan_out;

  parnaiba_erc dut (.*);

  int frame_index = 0;
  int fabric_errors;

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

  // Passes of the case file
  logic [63:0] vectors [VECTOR_WORDS];
  int          pass_total = 0;
  logic [31:0] pass_descriptor [MAX_PASSES][6];
  int          pass_beats [MAX_PASSES];
  int          pass_offset [MAX_PASSES];

  // Bench state
  int          error_count = 0;
  bit          finished = 0;
  longint      cycle = 0;
  bit          setup_seen = 0;
  longint      request_cycle = 0;
  int          running_pass = 0;
  int          beat = 0;
  longint      passes_ended = 0;
  longint      pass_end_cycle = -1;
  longint      error_beats = 0;
  longint      error_beat_cycle = -1;
  bit          output_waiting = 0;
  logic [63:0] output_waiting_data = 0;
  bit          hold_last = 0;
  bit          release_last = 0;

  // One trial of a sweep: the event's cycle from the request edge, the access and what STATUS showed
  typedef struct {
    int offset;
    int delay;
    bit write;
    bit value;
  } trial_t;

  trial_t trials[$];

  task automatic fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (error_count == 100) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  task automatic finish_run();
    finished = 1;
    $finish;
  endtask

  final begin
    $display("summary: test %s seed %0d, %0d passes ended, %0d error beats, errors: bench %0d, fabric %0d",
             test_name, seed, passes_ended, error_beats, error_count, fabric_errors);
    if (error_count + fabric_errors == 0 && finished)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

  // Clocks
  // The APB period is a fixed 10 ns, so its edges fall at three phases of clk, none within 15 ps of a clk edge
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
      #(5.0);
      apb_pclk = 0;
      #(5.0);
    end
  end

  // Mark the edge that takes an APB setup phase, where the request starts to cross
  always @(posedge apb_pclk)
    if (apb_psel && !apb_penable)
      setup_seen = 1;

  // Output stream, error beats and the request edge at each clk edge
  always @(posedge clk) begin
    logic [63:0] expected;
    cycle++;
    if (setup_seen) begin
      request_cycle = cycle;
      setup_seen = 0;
    end
    if (rst_n) begin
      if (axi_rvalid && axi_rready && axi_rresp[1]) begin
        error_beats++;
        error_beat_cycle = cycle;
      end

      if (output_waiting && (!out_valid || out_data !== output_waiting_data))
        fail($sformatf("out_valid %b, out_data %h while beat %h waited", out_valid, out_data, output_waiting_data));

      if (out_valid && out_ready) begin
        expected = vectors[pass_offset[running_pass] + beat];
        if (out_data !== expected)
          fail($sformatf("pass %0d beat %0d: out_data %h, expected %h", running_pass, beat, out_data, expected));
        beat++;
        if (beat == pass_beats[running_pass]) begin
          beat = 0;
          passes_ended++;
          pass_end_cycle = cycle;
        end
      end
      output_waiting = out_valid && !out_ready;
      output_waiting_data = out_data;
    end
  end

  // Hold back the last beat of a pass while hold_last is set, until release_last
  always @(negedge clk)
    out_ready <= !(hold_last && beat == pass_beats[running_pass] - 1 && !release_last);

  // Case file: pass count, then for each pass six registers, flags, beat count and beats
  task automatic load_vectors();
    int index = 1;
    int handle;
    for (int i = 0; i < VECTOR_WORDS; i++)
      vectors[i] = UNUSED_WORD;
    handle = $fopen(vectors_path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", vectors_path));
      finish_run();
    end
    $fclose(handle);
    $readmemh(vectors_path, vectors);
    pass_total = int'(vectors[0]);
    if (vectors[0] == UNUSED_WORD || pass_total < 1 || pass_total > MAX_PASSES) begin
      fail($sformatf("%s: bad pass count %h", vectors_path, vectors[0]));
      finish_run();
    end
    for (int p = 0; p < pass_total; p++) begin
      for (int r = 0; r < 6; r++)
        pass_descriptor[p][r] = vectors[index + r][31:0];
      pass_beats[p] = int'(vectors[index + 7]);
      pass_offset[p] = index + 8;
      if (pass_beats[p] < 2 || pass_offset[p] + pass_beats[p] > VECTOR_WORDS
          || vectors[pass_offset[p] + pass_beats[p] - 1] == UNUSED_WORD) begin
        fail($sformatf("%s: pass %0d is short", vectors_path, p));
        finish_run();
      end
      fabric.set_frame(p, {pass_descriptor[p][1][7:0], pass_descriptor[p][0][31:6], 6'b0},
                       pass_descriptor[p][2][15:0], pass_descriptor[p][3][7:0], pass_descriptor[p][3][24:16],
                       vectors[index + 6][0]);
      index = pass_offset[p] + pass_beats[p];
    end
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // APB3 transfer
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr);
    int waits = 0;
    @(negedge apb_pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge apb_pclk);
    apb_penable = 1;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready)
        break;
      waits++;
      if (waits == 100) begin
        fail($sformatf("APB %s at %h stalled for 100 cycles", write ? "write" : "read", address));
        finish_run();
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] rdata;
    bit slverr;
    apb_transfer(1, address, data, rdata, slverr);
    if (slverr != expect_error)
      fail($sformatf("write %h to %h: pslverr %b, expected %b", data, address, slverr, expect_error));
  endtask

  task automatic read_status(output logic [31:0] value);
    bit slverr;
    apb_transfer(0, STATUS_ADDRESS, 0, value, slverr);
    if (slverr)
      fail("read of STATUS: pslverr");
  endtask

  task automatic program_pass(int p);
    running_pass = p;
    frame_index = p;
    for (int r = 0; r < 6; r++)
      write_register(descriptor_address[r], pass_descriptor[p][r]);
  endtask

  task automatic timed_out(string what);
    fail($sformatf("timed out waiting for %s", what));
    finish_run();
  endtask

  // Sweep judgement
  // A read performed in the cycle of a clear would show every event that the clear removes, so at each offset
  // of the event from the request edge exactly one of the two shows it: the read, or the bit that the clear
  // left. The first offset that a read no longer shows is the one at which the event sets the bit in the cycle
  // of the clear. The bridge performs reads and writes alike, one cycle after the request has crossed.
  task automatic judge_sweep(string name);
    int low = 1000;
    int high = -1000;
    int first_unseen = 1000;
    int last_seen = -1000;
    int meetings = 0;
    foreach (trials[i]) begin
      low = trials[i].offset < low ? trials[i].offset : low;
      high = trials[i].offset > high ? trials[i].offset : high;
      if (!trials[i].write && trials[i].value && trials[i].offset > last_seen)
        last_seen = trials[i].offset;
      if (!trials[i].write && !trials[i].value && trials[i].offset < first_unseen)
        first_unseen = trials[i].offset;
    end
    if (last_seen < low || first_unseen > high)
      fail($sformatf("STATUS.%s: the reads of the sweep never both showed and missed the event", name));
    else if (last_seen >= first_unseen)
      fail($sformatf("STATUS.%s: a read showed an event at offset %0d and missed one at offset %0d", name,
                     last_seen, first_unseen));
    for (int offset = low; offset <= high; offset++) begin
      int reads = 0;
      int writes = 0;
      int seen = 0;
      int kept = 0;
      foreach (trials[i]) begin
        if (trials[i].offset == offset) begin
          if (trials[i].write) begin
            writes++;
            kept += trials[i].value;
          end
          else begin
            reads++;
            seen += trials[i].value;
          end
        end
      end
      if (reads > 0 && writes > 0 && (seen != 0 && seen != reads || kept != 0 && kept != writes))
        fail($sformatf("STATUS.%s: trials at offset %0d disagree (%0d of %0d reads, %0d of %0d clears)", name,
                       offset, seen, reads, kept, writes));
      else if (reads > 0 && writes > 0 && seen == 0 && kept == 0)
        fail($sformatf({"STATUS.%s set and clear in the same cycle: an event at offset %0d was missed by a read ",
                        "and removed by a write of 1 (%0d reads, %0d clears)"}, name, offset, reads, writes));
      else if (reads > 0 && writes > 0 && seen != 0 && kept != 0)
        fail($sformatf("STATUS.%s: an event at offset %0d was shown by a read and kept by a write of 1", name,
                       offset));
      if (offset == first_unseen)
        meetings = kept;
      if (reads + writes > 0)
        $display("%s: offset %0d, %0d of %0d reads showed the event, %0d of %0d clears left the bit set", name,
                 offset, seen, reads, kept, writes);
    end
    $display("%s: set and clear met in the same cycle at offset %0d in %0d trials", name, first_unseen, meetings);
    if (meetings == 0)
      fail($sformatf("STATUS.%s set and clear in the same cycle never hit by the sweep", name));
  endtask

  // A trial that the sweep still needs next to the boundary, two of each kind at each offset: returns a delay
  // that gave that offset and the kind, or -1
  function automatic int missing_trial(output bit write);
    int first_unseen = 1000;
    foreach (trials[i])
      if (!trials[i].write && !trials[i].value && trials[i].offset < first_unseen)
        first_unseen = trials[i].offset;
    for (int offset = first_unseen - 1; offset <= first_unseen + 1; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        int found = 0;
        int delay = -1;
        foreach (trials[i]) begin
          if (trials[i].offset == offset && trials[i].write == kind)
            found++;
          if (trials[i].offset == offset)
            delay = trials[i].delay;
        end
        if (found < 2 && delay >= 0) begin
          write = kind;
          return delay;
        end
      end
    end
    return -1;
  endfunction

  // An access to STATUS with the event released a given number of clk cycles after the setup phase starts
  // The returned offset counts from the first clk edge after the apb_pclk edge that takes the setup phase.
  function automatic longint event_cycle(int bit_index);
    return bit_index == DONE_BIT ? pass_end_cycle : error_beat_cycle;
  endfunction

  task automatic access_against_event(bit write, int delay, int bit_index, output int offset,
                                      output logic [31:0] status);
    logic [31:0] rdata;
    bit slverr;
    longint previous = event_cycle(bit_index);
    fork
      apb_transfer(write, STATUS_ADDRESS, write ? 32'(1) << bit_index : 32'h0, rdata, slverr);
      begin
        wait (apb_psel);
        @(negedge clk);
        repeat (delay) @(negedge clk);
        #(0.1 * period_ns);
        if (bit_index == DONE_BIT) begin
          release_last = 1;
          out_ready = 1;
        end
        else begin
          fabric.release_response = 2'd2;
          fabric.release_count = 1;
        end
        for (int i = 0; i < 5000 && event_cycle(bit_index) == previous; i++)
          @(posedge clk);
      end
    join
    if (slverr)
      fail("STATUS access: pslverr");
    if (event_cycle(bit_index) == previous)
      timed_out("the released event");
    offset = int'(event_cycle(bit_index) - request_cycle);
    if (write) begin
      wait_clk(8);
      read_status(status);
    end
    else begin
      status = rdata;
    end
  endtask

  // DONE: the last beat of a pass held back and accepted at a chosen cycle against a read or a write of 1
  task automatic done_trial(bit write, int delay);
    logic [31:0] status;
    int count;
    int offset;
    write_register(STATUS_ADDRESS, 32'h4);
    read_status(status);
    if (status[DONE_BIT] || status[1:0] != 0)
      fail($sformatf("STATUS %h before a DONE trial, expected DONE, BUSY and PENDING 0", status));
    count = int'(status[31:16]);

    hold_last = 1;
    release_last = 0;
    write_register(CONTROL_ADDRESS, 32'h1);
    for (int i = 0; i < 20000 && !(out_valid && beat == pass_beats[running_pass] - 1); i++)
      @(posedge clk);
    if (!(out_valid && beat == pass_beats[running_pass] - 1))
      timed_out("the last beat of the pass");
    wait_clk(4);
    access_against_event(write, delay, DONE_BIT, offset, status);
    hold_last = 0;

    // DONE and PASS_COUNT change in one cycle, so a read shows both or neither
    if (!write && status[DONE_BIT] != (status[31:16] == 16'(count + 1)))
      fail($sformatf("STATUS %h at offset %0d: DONE %0d with PASS_COUNT %0d, before the pass %0d", status, offset,
                     status[DONE_BIT], status[31:16], count));
    if (write && status[31:16] != 16'(count + 1))
      fail($sformatf("STATUS %h after the pass: PASS_COUNT %0d, expected %0d", status, status[31:16], count + 1));
    trials.push_back('{offset: offset, delay: delay, write: write, value: status[DONE_BIT]});
    $display("done: delay %0d, %s at offset %0d, DONE %0d", delay, write ? "a clear" : "a read", offset,
             status[DONE_BIT]);
  endtask

  task automatic run_done();
    bit write;
    int delay;
    $display("done: last beat of a pass against a read of STATUS and a write of 1 to DONE");
    program_pass(0);
    for (delay = 0; delay < sweep_delays; delay++) begin
      done_trial(0, delay);
      done_trial(1, delay);
    end
    for (int extra = 0; extra < 16; extra++) begin
      delay = missing_trial(write);
      if (delay < 0)
        break;
      done_trial(write, delay);
    end
    judge_sweep("DONE");
  endtask

  // AXI_ERROR: a held SLVERR beat released at a chosen cycle against a read or a write of 1
  task automatic wait_held_beat();
    for (int i = 0; i < 20000 && fabric.held_beats() == 0; i++) begin
      if (passes_ended > 0 && beat == 0 && fabric.bursts.size() == 0 && !axi_arvalid) begin
        logic [31:0] status;
        read_status(status);
        if (!status[0])
          write_register(CONTROL_ADDRESS, 32'h1);
      end
      @(posedge clk);
    end
    if (fabric.held_beats() == 0)
      timed_out("a held error beat");
  endtask

  task automatic error_trial(bit write, int delay);
    logic [31:0] status;
    int offset;
    write_register(STATUS_ADDRESS, 32'h8);
    read_status(status);
    if (status[AXI_ERROR_BIT])
      fail($sformatf("STATUS %h before an AXI_ERROR trial, expected AXI_ERROR 0", status));
    wait_held_beat();
    fabric.quiet = 1;
    wait (!fabric.present_valid);
    wait_clk(4);
    access_against_event(write, delay, AXI_ERROR_BIT, offset, status);
    fabric.quiet = 0;
    trials.push_back('{offset: offset, delay: delay, write: write, value: status[AXI_ERROR_BIT]});
    $display("axi_error: delay %0d, %s at offset %0d, AXI_ERROR %0d", delay, write ? "a clear" : "a read", offset,
             status[AXI_ERROR_BIT]);
  endtask

  task automatic run_axi_error();
    bit write;
    int delay;
    $display("axi_error: SLVERR beat against a read of STATUS and a write of 1 to AXI_ERROR");
    fabric.hold_errors = 1;
    program_pass(1);
    write_register(CONTROL_ADDRESS, 32'h1);
    for (delay = 0; delay < sweep_delays; delay++) begin
      error_trial(0, delay);
      error_trial(1, delay);
    end
    for (int extra = 0; extra < 16; extra++) begin
      delay = missing_trial(write);
      if (delay < 0)
        break;
      error_trial(write, delay);
    end
    judge_sweep("AXI_ERROR");

    // Let the held beats go and finish the pass
    fabric.hold_errors = 0;
    for (int i = 0; i < 20000 && (beat != 0 || axi_arvalid || fabric.bursts.size() > 0); i++)
      @(posedge clk);
  endtask

  // PASS_COUNT: passes back to back up to the wrap, then one at a time across it
  task automatic check_count(longint ended_before, logic [31:0] status);
    longint ended_after = passes_ended;
    longint count = longint'(status[31:16]);
    bit in_range = 0;
    for (longint n = ended_before; n <= ended_after; n++)
      if (count == n % COUNT_WRAP)
        in_range = 1;
    if (!in_range)
      fail($sformatf("STATUS %h: PASS_COUNT %0d, expected %0d to %0d modulo 65536", status, count, ended_before,
                     ended_after));
  endtask

  task automatic run_pass_count();
    logic [31:0] status;
    longint started;
    longint ended_before;
    int pipelined = wrap_passes - 8;
    $display("pass_count: %0d passes of %0d beats, PASS_COUNT read around the wrap", wrap_passes, pass_beats[0]);

    // Take the fabric's shortest timing
    fabric.latency_min = 1;
    fabric.latency_span = 1;
    fabric.long_latency_percent = 0;
    fabric.ready_percent = 100;
    fabric.gap_percent = 0;
    fabric.outstanding_limit = 64;

    // Back to back, with the next pass always queued
    program_pass(0);
    write_register(CONTROL_ADDRESS, 32'h1);
    started = 1;
    while (started < pipelined) begin
      write_register(CONTROL_ADDRESS, 32'h1);
      started++;
      for (int i = 0; i < 20000 && passes_ended < started - 1; i++)
        @(posedge clk);
      if (passes_ended < started - 1)
        timed_out($sformatf("pass %0d to end", started - 1));
      if (started % 4096 == 0) begin
        ended_before = passes_ended;
        read_status(status);
        check_count(ended_before, status);
        $display("pass_count: %0d passes ended, STATUS %h", ended_before, status);
      end
    end
    for (int i = 0; i < 20000 && passes_ended < started; i++)
      @(posedge clk);
    if (passes_ended != started)
      timed_out($sformatf("%0d passes to end", started));

    // One at a time across the wrap, each read when no pass runs
    while (started < wrap_passes) begin
      wait_clk(8);
      read_status(status);
      if (status !== {16'(passes_ended), 16'h0004})
        fail($sformatf("STATUS %h after %0d passes, expected %h", status, passes_ended,
                       {16'(passes_ended), 16'h0004}));
      $display("pass_count: %0d passes ended, STATUS %h", passes_ended, status);
      write_register(CONTROL_ADDRESS, 32'h1);
      started++;
      for (int i = 0; i < 20000 && passes_ended < started; i++)
        @(posedge clk);
      if (passes_ended < started)
        timed_out($sformatf("pass %0d to end", started));
    end
    wait_clk(8);
    read_status(status);
    if (status !== {16'(passes_ended), 16'h0004})
      fail($sformatf("STATUS %h after %0d passes, expected %h", status, passes_ended, {16'(passes_ended), 16'h0004}));
    $display("pass_count: %0d passes ended, STATUS %h", passes_ended, status);
    if (passes_ended < COUNT_WRAP)
      fail($sformatf("only %0d passes, short of the wrap at %0d", passes_ended, COUNT_WRAP));
  endtask

  // Time limit
  initial begin
    real limit_ns = 400_000.0;
    #1;
    if (test_name == "pass_count")
      limit_ns = 1_000.0 * real'(wrap_passes) + 100_000.0;
    #(limit_ns);
    fail($sformatf("time limit of %.0f ns reached", limit_ns));
    finish_run();
  end

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vectors=%s", vectors_path));
    void'($value$plusargs("sweep_delays=%d", sweep_delays));
    void'($value$plusargs("wrap_passes=%d", wrap_passes));
    $timeformat(-9, 3, " ns", 0);
    $display("test %s, seed %0d", test_name, seed);
    fabric.configure(0, 64'(seed) * 64'h9e3779b97f4a7c15 + 64'h300);
    load_vectors();

    #(100.0);
    rst_n = 1;
    apb_presetn = 1;
    repeat (6) @(posedge apb_pclk);

    case (test_name)
      "done": run_done();
      "axi_error": run_axi_error();
      "pass_count": run_pass_count();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(20);
    $display("%0t: %s run complete", $realtime, test_name);
    finish_run();
  end

endmodule
