// Reset after scan testbench

`timescale 1ns/1ps

module reset_after_scan_tb;

  localparam int MAX_BEATS = 8192;
  localparam int CASES = 6;
  localparam int REFERENCE = 0;
  localparam int NO_RESET = 1;
  localparam int CORE_RESET = 2;
  localparam int APB_RESET = 3;
  localparam int RESET_IN_SCAN = 4;
  localparam int BOTH_RESETS = 5;

  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  logic [11:0] descriptor_address [6] = '{12'h010, 12'h014, 12'h018, 12'h01c, 12'h020, 12'h024};

  string case_name [CASES] = '{"reference", "no_reset", "core_reset_only", "apb_reset_only", "reset_in_scan_mode",
                                   "both_resets"};

  // Run options
  int  core_chain = 0;
  int  apb_chain = 0;
  int  seed = 1;
  bit  skip_reset = 0;
  real reset_ns = 40.0;
  real period_ns = 0.8;
  real apb_half_ns = 5.0;
  int  idle_after = 300;
  int  timeout_floor = 20000;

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
  logic [511:0] ref_in = 0;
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

  // Source image, held in reset from the shift until the reset after it
  // The DUT's AXI outputs toggle at random during the shift and until its reset acts, and the fabric would
  // take them as requests. The fabric shares rst_n, as in the SoC.
  logic fabric_resetn;
  bit   shifting = 0;
  bit   fabric_hold = 0;
  int   frame_index = 0;
  int   fabric_errors;

  assign fabric_resetn = rst_n && !fabric_hold;

  axi_read_fabric fabric (
    .clk         (clk),
    .aresetn     (fabric_resetn),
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

  // Tile cache flops found in the netlist
  `include "reset_after_scan_probes.svh"

  // Pass and expected beats from the model
  logic [31:0] descriptor [6];
  logic [63:0] model_beats [MAX_BEATS];
  int          model_count = 0;

  // Records of each case
  logic [63:0]  beats [CASES][$];
  logic [159:0] windows [CASES][$];
  int           case_index = REFERENCE;
  bit           collecting = 0;
  longint       cycle = 0;
  longint       last_beat_cycle = 0;
  longint       start_cycle = 0;
  int           valid_unknown_cycles = 0;
  int           apb_errors = 0;
  int           apb_stalls = 0;
  logic [31:0]  final_status = 0;
  int           reference_cycles = 0;
  int           case_fabric_errors = 0;

  // Clocks
  // The APB clock starts off the core clock's grid, so that no edges of the two coincide.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  initial begin
    #(3.217);
    forever begin
      apb_pclk = 1;
      #(apb_half_ns);
      apb_pclk = 0;
      #(apb_half_ns);
    end
  end

  // Record beats and filter-input windows
  always @(posedge clk) begin
    cycle++;
    if (collecting) begin
      if (out_valid === 1'bx || out_valid === 1'bz)
        valid_unknown_cycles++;
      if (out_valid === 1'b1 && out_ready) begin
        if (beats[case_index].size() < MAX_BEATS)
          beats[case_index].push_back(out_data);
        last_beat_cycle = cycle;
      end
      if (HAVE_WINDOW && window_valid === 1'b1)
        windows[case_index].push_back(window_data);
    end
  end

  // Drive random data into the chains
  always @(negedge clk)
    if (shifting)
      scan_in[15:0] = 16'($urandom);

  always @(negedge apb_pclk)
    if (shifting)
      scan_in[16] = 1'($urandom);

  // APB3 transfer, given up after 100 wait states
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit stalled);
    int waits = 0;
    rdata = 0;
    slverr = 0;
    stalled = 0;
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
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr !== 1'b0;
        break;
      end
      waits++;
      if (waits == 100) begin
        stalled = 1;
        break;
      end
    end
    @(negedge apb_pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit stalled;
    apb_transfer(1, address, data, rdata, slverr, stalled);
    if (stalled) begin
      apb_stalls++;
      $display("step: APB write of %h to %h stalled", data, address);
    end
    else if (slverr) begin
      apb_errors++;
      $display("step: APB write of %h to %h completed with pslverr", data, address);
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit stalled;
    apb_transfer(0, address, 0, data, slverr, stalled);
    if (stalled) begin
      apb_stalls++;
      data = 'x;
      $display("step: APB read of %h stalled", address);
    end
    else if (slverr) begin
      apb_errors++;
      $display("step: APB read of %h completed with pslverr", address);
    end
  endtask

  function automatic int unknown_bits(logic [159:0] value, int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1)
        count++;
    return count;
  endfunction

  function automatic string held_state();
    int unknown = 0;
    for (int i = 0; i < HELD_BITS; i++)
      unknown += held_word[i] !== 1'b0 && held_word[i] !== 1'b1;
    if (!HAVE_HELD)
      return "no held-word flops found";
    return $sformatf("held words %0d bits, %0d unknown; last_read_valid %h", HELD_BITS, unknown, last_read_valid);
  endfunction

  // Shift random data through every chain, for at least the longest chain on each clock, and drop scan_en
  task automatic scan_shift();
    logic [HELD_BITS-1:0] held_before;
    int core_edges = 0;
    int apb_edges = 0;
    int arvalid_cycles = 0;
    int out_valid_cycles = 0;
    int changed = 0;
    held_before = held_word;
    out_ready = 0;
    @(negedge clk);
    shifting = 1;
    fabric_hold = 1;
    scan_mode = 1;
    @(negedge clk);
    scan_en = 1;
    fork
      while (core_edges < core_chain + 16) begin
        @(posedge clk);
        core_edges++;
        arvalid_cycles += axi_arvalid === 1'b1;
        out_valid_cycles += out_valid === 1'b1;
      end
      while (apb_edges < apb_chain + 4) begin
        @(posedge apb_pclk);
        apb_edges++;
      end
    join
    @(negedge clk);
    scan_en = 0;
    shifting = 0;
    scan_in = 0;
    repeat (2) @(negedge clk);
    for (int i = 0; i < HELD_BITS; i++)
      changed += held_word[i] !== held_before[i];
    $display("step: shifted %0d clk and %0d apb_pclk edges; axi_arvalid high in %0d and out_valid in %0d of them",
             core_edges, apb_edges, arvalid_cycles, out_valid_cycles);
    $display("step: after the shift: %s; %0d held-word bits changed", held_state(), changed);
  endtask

  // Leave scan mode, and count what the outputs do until the reset or the pass
  task automatic leave_scan(int cycles);
    int arvalid_cycles = 0;
    int out_valid_cycles = 0;
    scan_mode = 0;
    repeat (cycles) begin
      @(posedge clk);
      arvalid_cycles += axi_arvalid === 1'b1;
      out_valid_cycles += out_valid === 1'b1;
    end
    $display("step: scan_mode low for %0d cycles before the reset or the pass; axi_arvalid high in %0d, out_valid in %0d",
             cycles, arvalid_cycles, out_valid_cycles);
  endtask

  // Reset as the interface specification gives it, both clocks running
  // With in_scan set, the resets are asserted while scan_mode is still 1, so that they act through the
  // synchronizers' bypass, and scan_mode falls while they are held.
  task automatic pulse_resets(bit core, bit apb, bit in_scan);
    real since;
    @(negedge apb_pclk);
    since = $realtime;
    if (core)
      rst_n = 0;
    if (apb)
      apb_presetn = 0;
    fabric_hold = 0;
    if (in_scan) begin
      repeat (4) @(negedge clk);
      scan_mode = 0;
    end
    #(reset_ns - ($realtime - since));
    rst_n = 1;
    apb_presetn = 1;
    repeat (6) @(posedge apb_pclk);
    $display("step: %s%s%s low for %.0f ns%s; %s", core ? "rst_n" : "", core && apb ? " and " : "",
             apb ? "apb_presetn" : "", reset_ns, in_scan ? " from before scan_mode fell" : "", held_state());
  endtask

  // Configure and run the pass, then wait for its beats or the time-out
  task automatic run_pass(int index, output bit hang);
    longint limit;
    hang = 0;
    apb_errors = 0;
    apb_stalls = 0;
    valid_unknown_cycles = 0;
    collecting = 1;
    out_ready = 1;
    for (int r = 0; r < 6; r++)
      write_register(descriptor_address[r], descriptor[r]);
    write_register(CONTROL_ADDRESS, 32'h1);
    start_cycle = cycle;
    limit = index == REFERENCE ? 200000 : (reference_cycles * 10 > timeout_floor ? reference_cycles * 10 : timeout_floor);
    $display("step: %s: pass started at cycle %0d, %0d beats before it; %s", case_name[index], start_cycle,
             beats[index].size(), held_state());
    forever begin
      @(posedge clk);
      if (beats[index].size() >= model_count && cycle - last_beat_cycle >= idle_after)
        break;
      if (beats[index].size() >= MAX_BEATS)
        break;
      if (cycle - start_cycle >= limit) begin
        hang = beats[index].size() < model_count;
        break;
      end
    end
    if (index == REFERENCE)
      reference_cycles = int'(last_beat_cycle - start_cycle);
    read_register(STATUS_ADDRESS, final_status);
    $display("step: %s: %0d beats in %0d cycles%s; STATUS %h", case_name[index], beats[index].size(),
             cycle - start_cycle, hang ? ", time-out" : "", final_status);
  endtask

  // Compare a case with the reference, beat for beat and window for window
  task automatic judge(int index, bit hang);
    logic [63:0] expected [$];
    int compared = 0;
    int mismatches = 0;
    int unknowns = 0;
    int extra;
    int window_mismatches = 0;
    int window_unknowns = 0;
    int shown = 0;
    if (index == REFERENCE) begin
      for (int b = 0; b < model_count; b++)
        expected.push_back(model_beats[b]);
    end
    else begin
      expected = beats[REFERENCE];
    end
    for (int b = 0; b < beats[index].size(); b++) begin
      if (unknown_bits(160'(beats[index][b]), 64) > 0)
        unknowns++;
      if (b < expected.size()) begin
        compared++;
        if (beats[index][b] !== expected[b]) begin
          mismatches++;
          if (shown < 3) begin
            $display("step: %s: beat %0d is %h, the %s has %h", case_name[index], b, beats[index][b],
                     index == REFERENCE ? "model" : "reference", expected[b]);
            shown++;
          end
        end
      end
    end
    extra = beats[index].size() > expected.size() ? beats[index].size() - expected.size() : 0;
    for (int w = 0; w < windows[index].size(); w++) begin
      if (unknown_bits(windows[index][w], 160) > 0)
        window_unknowns++;
      if (index != REFERENCE && w < windows[REFERENCE].size())
        window_mismatches += windows[index][w] !== windows[REFERENCE][w];
    end
    if (index != REFERENCE && windows[index].size() != windows[REFERENCE].size())
      window_mismatches += windows[index].size() > windows[REFERENCE].size() ?
                           windows[index].size() - windows[REFERENCE].size() :
                           windows[REFERENCE].size() - windows[index].size();
    $write("result: case=%s expected=%0d beats=%0d compared=%0d mismatches=%0d unknowns=%0d extra=%0d hang=%s ",
           case_name[index], expected.size(), beats[index].size(), compared, mismatches, unknowns, extra,
           hang ? "yes" : "no");
    $display("windows=%0d window_mismatches=%0d window_unknowns=%0d valid_unknown=%0d apb_errors=%0d apb_stalls=%0d fabric_errors=%0d status=%h",
             windows[index].size(), window_mismatches, window_unknowns, valid_unknown_cycles, apb_errors,
             apb_stalls, case_fabric_errors, final_status);
  endtask

  // Run one case after a shift
  task automatic scan_case(int index, bit core, bit apb, bit in_scan = 0);
    bit hang;
    int fabric_before;
    $display("step: %s: shifting the chains", case_name[index]);
    scan_shift();
    case_index = index;
    fabric_before = fabric_errors;
    case_fabric_errors = 0;
    if (in_scan) begin
      pulse_resets(core, apb, 1);
    end
    else if (core || apb) begin
      leave_scan(4);
      pulse_resets(core, apb, 0);
    end
    else begin
      leave_scan(4);
      fabric_hold = 0;
      repeat (6) @(posedge apb_pclk);
    end
    run_pass(index, hang);
    collecting = 0;
    case_fabric_errors = fabric_errors - fabric_before;
    judge(index, hang);
  endtask

  // Time limit of the whole run
  initial begin
    #(5_000_000.0);
    $display("step: time limit of the run reached");
    $fatal(1);
  end

  // Main sequence
  initial begin
    string path;
    int handle;
    logic [63:0] word;
    bit hang;
    void'($value$plusargs("core_chain=%d", core_chain));
    void'($value$plusargs("apb_chain=%d", apb_chain));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    skip_reset = $test$plusargs("skip_reset");
    if (core_chain <= 0 || apb_chain <= 0) begin
      $display("step: chain lengths not given");
      $fatal(1);
    end
    void'($urandom(seed));

    // Read the pass and the model's beats
    if (!$value$plusargs("pass=%s", path)) begin
      $display("step: no pass file given");
      $fatal(1);
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("step: cannot open %s", path);
      $fatal(1);
    end
    for (int r = 0; r < 6; r++) begin
      void'($fscanf(handle, "%h", word));
      descriptor[r] = word[31:0];
    end
    void'($fscanf(handle, "%h", word));
    model_count = int'(word);
    if (model_count < 1 || model_count > MAX_BEATS) begin
      $display("step: %s gives %0d beats", path, model_count);
      $fatal(1);
    end
    for (int b = 0; b < model_count; b++)
      void'($fscanf(handle, "%h", model_beats[b]));
    $fclose(handle);
    fabric.configure(1, 64'(seed));
    fabric.set_frame(0, {descriptor[1][7:0], descriptor[0][31:6], 6'b0}, descriptor[2][15:0], descriptor[3][7:0],
                     descriptor[3][24:16], 0);
    $display("step: pass REGION %h FACE %h, %0d beats; chains of %0d (clk) and %0d (apb_pclk) flops%s",
             descriptor[5], descriptor[4], model_count, core_chain, apb_chain,
             skip_reset ? "; the reset of both_resets is left out" : "");
    $display("step: probes: %0d held-word bits, %0d last_read_valid bits, %0d filter-input bits",
             HAVE_HELD ? HELD_BITS : 0, HAVE_VALID ? VALID_BITS : 0, HAVE_WINDOW ? 160 : 0);

    // Reference run from power-on
    rst_n = 0;
    apb_presetn = 0;
    #(100.0);
    rst_n = 1;
    apb_presetn = 1;
    repeat (6) @(posedge apb_pclk);
    case_index = REFERENCE;
    run_pass(REFERENCE, hang);
    collecting = 0;
    case_fabric_errors = fabric_errors;
    judge(REFERENCE, hang);

    // Shift, then each way out of scan
    scan_case(NO_RESET, 0, 0);
    scan_case(CORE_RESET, 1, 0);
    scan_case(APB_RESET, 0, 1);
    scan_case(RESET_IN_SCAN, 1, 1, 1);
    scan_case(BOTH_RESETS, !skip_reset, !skip_reset);

    $display("step: run complete");
    $finish;
  end

endmodule
