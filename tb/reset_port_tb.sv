// Port reset of axi_arvalid

`timescale 1ns/1ps

module reset_port_tb #(
  parameter int CORDIC_ITERATIONS = 12
);

  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;

  localparam real RESET_LOW_NS = 44.0;
  localparam int  REQUEST_WAIT_EDGES = 20000;
  localparam int  HOLD_EDGES = 16;
  localparam int  RELEASE_WINDOW_EDGES = 4;

  // One-tile luma pass on a 7680 x 3840 plane
  logic [11:0] descriptor_address [6] = '{12'h010, 12'h014, 12'h018, 12'h01c, 12'h020, 12'h024};
  logic [31:0] descriptor_value [6] = '{32'h0001_0000, 32'h0000_0000, 32'd160, 32'h00f0_00a0, 32'h0000_6000,
                                        32'h0101_0000};

  // Falls of rst_n, in percent of the period after a rising edge
  int offset_percent [7] = '{1, 5, 25, 50, 75, 95, 99};

  // Run options
  real period_ns = 0.75;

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
  logic         axi_arready = 0;
  logic [4:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid = 0;
  logic         axi_rready;
  logic [4:0]   axi_rid = 0;
  logic [255:0] axi_rdata = 0;
  logic [1:0]   axi_rresp = 0;
  logic         axi_rlast = 0;
  logic         out_valid;
  logic         out_ready = 1;
  logic [63:0]  out_data;
  logic [511:0] ref_in = 0;
  logic [511:0] ref_out;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [16:0]  scan_in = 0;
  logic [16:0]  scan_out;

  parnaiba_erc #(.CORDIC_ITERATIONS(CORDIC_ITERATIONS)) dut (.*);

  // Bench state
  int     error_count = 0;
  bit     finished = 0;
  longint cycle = 0;
  string  case_label = "power-on";
  bit     idle_expected = 0;
  int     low_edges = 0;
  int     low_violations = 0;
  logic   rst_n_before = 0;
  bit     releasing = 0;
  int     release_edge = 0;
  int     release_window = 0;
  int     cases_done = 0;
  longint start_cycle = 0;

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
    $display("summary: CORDIC_ITERATIONS %0d, %0d of %0d offsets done, errors: bench %0d", CORDIC_ITERATIONS,
             cases_done, $size(offset_percent), error_count);
    if (error_count == 0 && finished && cases_done == $size(offset_percent))
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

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

  // Check axi_arvalid and the fill engine's register at each edge
  // Values are taken before the edge's updates, as the fabric samples them. After a release of rst_n, the
  // register must still be clear up to and including the first edge at which the synchronized reset reads low,
  // because the constraint on rst_n -> axi_arvalid times only the fall.
  always @(posedge clk) begin
    cycle++;

    if (rst_n !== 1'b1) begin
      low_edges++;
      if (axi_arvalid !== 1'b0) begin
        low_violations++;
        fail($sformatf("%s: axi_arvalid %b at rising edge %0d with rst_n low", case_label, axi_arvalid, low_edges));
      end
    end
    else if (idle_expected && axi_arvalid !== 1'b0) begin
      fail($sformatf("%s: axi_arvalid %b after the reset and before START", case_label, axi_arvalid));
      idle_expected = 0;
    end

    if (rst_n === 1'b1 && rst_n_before === 1'b0) begin
      releasing = 1;
      release_edge = 0;
    end
    if (releasing) begin
      release_edge++;
      if (dut.u_fill_engine.axi_arvalid !== 1'b0)
        fail($sformatf("%s: u_fill_engine.axi_arvalid %b at edge %0d after the release of rst_n", case_label,
                       dut.u_fill_engine.axi_arvalid, release_edge));
      if (dut.rst === 1'b0) begin
        releasing = 0;
        release_window = release_edge;
      end
      else if (release_edge == RELEASE_WINDOW_EDGES) begin
        fail($sformatf("%s: synchronized reset %b still at edge %0d after the release of rst_n", case_label,
                       dut.rst, release_edge));
        releasing = 0;
        release_window = release_edge;
      end
    end
    rst_n_before = rst_n;
  end

  // Catch a rise of axi_arvalid between edges while rst_n is low
  always @(axi_arvalid)
    if (rst_n === 1'b0 && axi_arvalid !== 1'b0)
      fail($sformatf("%s: axi_arvalid rose to %b between edges with rst_n low", case_label, axi_arvalid));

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
    end while (apb_pready !== 1'b1 && waits < 100);
    rdata = apb_prdata;
    slverr = apb_pslverr;
    if (apb_pready !== 1'b1)
      fail($sformatf("APB %s at %h stalled for 100 cycles", write ? "write" : "read", address));
    @(negedge apb_pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  // Program the pass and start it
  task automatic start_pass();
    logic [31:0] rdata;
    bit slverr;
    apb_transfer(0, STATUS_ADDRESS, 0, rdata, slverr);
    if (slverr || rdata !== 32'h0)
      fail($sformatf("%s: STATUS %h with pslverr %b before START, expected 0 after the reset", case_label, rdata,
                     slverr));
    for (int r = 0; r < 6; r++) begin
      apb_transfer(1, descriptor_address[r], descriptor_value[r], rdata, slverr);
      if (slverr)
        fail($sformatf("%s: write %h to %h: pslverr", case_label, descriptor_value[r], descriptor_address[r]));
    end
    idle_expected = 0;
    start_cycle = cycle;
    apb_transfer(1, CONTROL_ADDRESS, 32'h1, rdata, slverr);
    if (slverr)
      fail($sformatf("%s: START: pslverr", case_label));
  endtask

  // Wait for the first burst and check that it holds with axi_arready low
  task automatic wait_first_burst();
    logic [39:0] address;
    logic [4:0]  id;
    int          edges = 0;
    while (axi_arvalid !== 1'b1 && edges < REQUEST_WAIT_EDGES) begin
      @(posedge clk);
      edges++;
    end
    if (axi_arvalid !== 1'b1) begin
      fail($sformatf("%s: no axi_arvalid within %0d cycles of START", case_label, REQUEST_WAIT_EDGES));
      finish_run();
    end
    address = axi_araddr;
    id = axi_arid;
    repeat (HOLD_EDGES) begin
      @(posedge clk);
      if (axi_arvalid !== 1'b1 || axi_araddr !== address || axi_arid !== id)
        fail($sformatf("%s: burst %h ID %0d changed to axi_arvalid %b, axi_araddr %h, ID %0d with axi_arready low",
                       case_label, address, id, axi_arvalid, axi_araddr, axi_arid));
    end
    $display("%s: first burst %h ID %0d waits, shown %0d cycles after the START write began", case_label, address,
             id, cycle - start_cycle - HOLD_EDGES);
  endtask

  // Drop rst_n at an offset into the cycle, hold it for the minimum length and release it after an edge
  task automatic reset_at(int offset_ps);
    realtime fall_time;
    @(posedge clk);
    #(offset_ps / 1000.0);
    low_edges = 0;
    low_violations = 0;
    rst_n = 0;
    fall_time = $realtime;
    #0.001;
    if (axi_arvalid !== 1'b0) begin
      low_violations++;
      fail($sformatf("%s: axi_arvalid %b 1 ps after rst_n fell", case_label, axi_arvalid));
    end

    while ($realtime - fall_time < RESET_LOW_NS)
      @(posedge clk);
    #(period_ns / 10.0);
    idle_expected = 1;
    rst_n = 1;
    $display("%s: rst_n low for %0d edges (%.1f ns), %0d with axi_arvalid not 0", case_label, low_edges,
             ($realtime - fall_time), low_violations);
    if (low_edges < 2)
      fail($sformatf("%s: only %0d edges with rst_n low", case_label, low_edges));
  endtask

  // Time limit
  initial begin
    #1;
    #(500_000.0);
    fail("time limit of 500 us reached");
    finish_run();
  end

  // Main sequence
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #1;
    $display("reset port bench, CORDIC_ITERATIONS %0d, clk %.3f ns", CORDIC_ITERATIONS, period_ns);

    // Release both resets from time zero
    #99.0;
    apb_presetn = 1;
    @(posedge clk);
    #(period_ns / 10.0);
    rst_n = 1;
    repeat (8) @(posedge apb_pclk);

    foreach (offset_percent[k]) begin
      int offset_ps;
      offset_ps = int'($floor(period_ns * 10.0 * offset_percent[k] + 0.5));

      // Start the pass and hold its first burst
      case_label = $sformatf("offset %0d ps (%0d%%)", offset_ps, offset_percent[k]);
      start_pass();
      wait_first_burst();

      // Reset inside the cycle, then wait out the window and eight APB cycles
      reset_at(offset_ps);
      repeat (8) @(posedge apb_pclk);
      if (releasing)
        fail($sformatf("%s: the release window did not end", case_label));
      $display("%s: u_fill_engine.axi_arvalid checked at %0d edges from the release", case_label, release_window);
      cases_done++;
    end

    finish_run();
  end

endmodule
