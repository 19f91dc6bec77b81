// Four-state reset bench

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD = 0.889;
  localparam real APB_PERIOD = 10.0;
  localparam real RESET_LENGTH = 40.0;
  localparam int  CORE_CYCLES = 4000;
  localparam int  SETTLE_EDGES = 3;

  // Registers
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] SRC_BASE_LO = 12'h010;
  localparam logic [11:0] SRC_BASE_HI = 12'h014;
  localparam logic [11:0] SRC_STRIDE = 12'h018;
  localparam logic [11:0] SRC_SIZE = 12'h01C;
  localparam logic [11:0] FACE = 12'h020;
  localparam logic [11:0] REGION = 12'h024;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         apb_pclk = 0;
  logic         apb_presetn = 0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          axi_arvalid;
  logic         axi_arready = 0;
  wire  [4:0]   axi_arid;
  wire  [39:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  logic         axi_rvalid = 0;
  wire          axi_rready;
  logic [4:0]   axi_rid = 0;
  logic [255:0] axi_rdata = 0;
  logic [1:0]   axi_rresp = 0;
  logic         axi_rlast = 0;
  wire          out_valid;
  logic         out_ready = 0;
  wire  [63:0]  out_data;
  logic [511:0] ref_in = 0;
  wire  [511:0] ref_out;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [16:0]  scan_in = 0;
  wire  [16:0]  scan_out;

  parnaiba_erc dut (.*);

  // Clocks
  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;

  // Both resets from time 0 at their minimum length
  initial begin
    #(RESET_LENGTH);
    rst_n = 1;
    apb_presetn = 1;
  end

  // Unknown outputs after the resets take effect
  int core_edges = 0;
  int apb_edges = 0;
  int unknown_count = 0;
  int data_unknown_count = 0;
  int beats = 0;
  int bursts = 0;
  bit pass_ended = 0;

  task automatic report_unknown(string name, string value);
    unknown_count++;
    if (unknown_count <= 20)
      $display("ERROR %0.3f ns: %s is unknown (%s)", $realtime, name, value);
  endtask

  always @(posedge clk) begin
    core_edges++;
    if (core_edges == 1)
      $display("first clk edge: out_valid %b, axi_arvalid %b, axi_rready %b", out_valid, axi_arvalid, axi_rready);
    if (core_edges > SETTLE_EDGES) begin
      if ($isunknown(out_valid))
        report_unknown("out_valid", $sformatf("%h", out_valid));
      if ($isunknown(axi_arvalid))
        report_unknown("axi_arvalid", $sformatf("%h", axi_arvalid));
      if ($isunknown(axi_rready))
        report_unknown("axi_rready", $sformatf("%h", axi_rready));
      if (axi_arvalid === 1'b1) begin
        if ($isunknown(axi_arid))
          report_unknown("axi_arid", $sformatf("%h", axi_arid));
        if ($isunknown(axi_araddr))
          report_unknown("axi_araddr", $sformatf("%h", axi_araddr));
        if ($isunknown({axi_arlen, axi_arsize, axi_arburst}))
          report_unknown("axi_arlen/arsize/arburst", $sformatf("%h", {axi_arlen, axi_arsize, axi_arburst}));
      end
      if (out_valid === 1'b1 && $isunknown(out_data)) begin
        data_unknown_count++;
        if (data_unknown_count <= 5)
          $display("ERROR %0.3f ns: out_data is unknown (%h)", $realtime, out_data);
      end
    end
  end

  always @(posedge apb_pclk) begin
    apb_edges++;
    if (apb_edges == 1)
      $display("first apb_pclk edge: apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr);
    if (apb_edges > SETTLE_EDGES) begin
      if ($isunknown(apb_pready))
        report_unknown("apb_pready", $sformatf("%h", apb_pready));
      if ($isunknown(apb_pslverr))
        report_unknown("apb_pslverr", $sformatf("%h", apb_pslverr));
    end
  end

  // Read fabric with a fixed latency, answering in order
  typedef struct {
    logic [4:0]  id;
    logic [39:0] address;
    int          ready_edge;
  } burst_t;

  burst_t pending[$];
  int     beat_index = 0;

  function automatic logic [255:0] beat_data(logic [39:0] address, int beat);
    logic [255:0] data;
    for (int word = 0; word < 4; word++) begin
      data[64 * word +: 64] = {4'h0, 20'(address[25:6] * 7 + beat * 4 + word), 40'(address * 13 + word)};
    end
    return data;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (axi_arvalid === 1'b1 && axi_arready) begin
        pending.push_back('{id: axi_arid, address: axi_araddr, ready_edge: core_edges + 12});
        bursts++;
      end
      if (axi_rvalid && axi_rready === 1'b1) begin
        beat_index++;
        if (beat_index == 2) begin
          void'(pending.pop_front());
          beat_index = 0;
        end
      end
      if (out_valid === 1'b1 && out_ready) begin
        beats++;
        if (out_data[60] === 1'b1)
          pass_ended = 1;
      end
    end
    else begin
      pending.delete();
      beat_index = 0;
    end

    // Drive the next cycle's fabric outputs
    axi_arready <= rst_n && ($urandom_range(3) != 0);
    out_ready <= rst_n && ($urandom_range(4) != 0);
    if (rst_n && pending.size() > 0 && pending[0].ready_edge <= core_edges) begin
      axi_rvalid <= 1;
      axi_rid <= pending[0].id;
      axi_rdata <= beat_data(pending[0].address, beat_index);
      axi_rresp <= 0;
      axi_rlast <= beat_index == 1;
    end
    else begin
      axi_rvalid <= 0;
    end
  end

  // APB transfers
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(posedge apb_pclk);
    apb_psel <= 1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge apb_pclk);
    apb_penable <= 1;
    do
      @(posedge apb_pclk);
    while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    apb_access(1, address, data, rdata, error);
    if (error !== 1'b0) begin
      unknown_count++;
      $display("ERROR write of %h to %h completed with pslverr %b", data, address, error);
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(0, address, 0, data, error);
    if ($isunknown(data))
      report_unknown("apb_prdata", $sformatf("%h", data));
  endtask

  // Program one pass of one luma tile at the face centre
  initial begin
    logic [31:0] status;
    wait (rst_n && apb_presetn);
    repeat (6) @(posedge apb_pclk);
    $display("programming a pass at %0.1f ns", $realtime);
    write_register(SRC_BASE_LO, 32'h0010_0000);
    write_register(SRC_BASE_HI, 32'h0000_0001);
    write_register(SRC_STRIDE, 32'd160);
    write_register(SRC_SIZE, {7'd0, 9'd240, 8'd0, 8'd160});
    write_register(FACE, {16'd0, 8'd96, 2'd0, 2'd0, 1'd0, 3'd0});
    write_register(REGION, {8'd1, 8'd1, 1'd0, 7'd47, 1'd0, 7'd47});
    write_register(CONTROL, 32'h1);
    $display("pass started at %0.1f ns", $realtime);
    wait (pass_ended);
    repeat (4) @(posedge apb_pclk);
    read_register(STATUS, status);
    $display("pass ended at %0.1f ns: %0d beats, %0d bursts, STATUS %h", $realtime, beats, bursts, status);
    if (status[2] !== 1'b1 || status[31:16] !== 16'd1) begin
      unknown_count++;
      $display("ERROR STATUS shows no finished pass");
    end
    repeat (100) @(posedge clk);
    finish_run();
  end

  // Watchdog
  initial begin
    repeat (CORE_CYCLES) @(posedge clk);
    $display("ERROR watchdog: the pass did not end in %0d cycles (%0d beats, %0d bursts)",
             CORE_CYCLES, beats, bursts);
    unknown_count++;
    finish_run();
  end

  // Progress
  always @(posedge clk) begin
    if (core_edges % 500 == 0)
      $display("cycle %0d: %0d bursts, %0d beats, %0d unknown", core_edges, bursts, beats, unknown_count);
  end

  task automatic finish_run();
    $display("%0d core cycles, %0d APB cycles checked", core_edges - SETTLE_EDGES, apb_edges - SETTLE_EDGES);
    $display("%0d unknown control outputs, %0d unknown output beats", unknown_count, data_unknown_count);
    if (unknown_count == 0 && data_unknown_count == 0 && pass_ended)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  endtask

endmodule
