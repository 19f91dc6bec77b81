// Control and status register bench

`timescale 1ns/1ps

module config_regs_tb;

  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] STRIDE_ADDRESS = 12'h018;
  localparam logic [11:0] SIZE_ADDRESS = 12'h01c;
  localparam logic [11:0] FACE_ADDRESS = 12'h020;
  localparam logic [11:0] REGION_ADDRESS = 12'h024;
  localparam int COUNT_WRAP = 1 << 16;

  real period_ns = 0.8;

  logic        clk = 0;
  logic        rst = 1;
  logic        reg_access = 0;
  logic        reg_write = 0;
  logic [11:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        pass_start;
  logic        pass_busy;
  logic [33:0] base_addr_64;
  logic [15:0] stride;
  logic [7:0]  width_tiles;
  logic [8:0]  height_tiles;
  logic [2:0]  face_id;
  logic [1:0]  plane;
  logic [7:0]  face_tiles;
  logic [6:0]  col0;
  logic [6:0]  row0;
  logic [7:0]  cols;
  logic [7:0]  rows;
  logic        pass_end = 0;
  logic        axi_error = 0;
  logic        axi_decode_error = 0;

  config_regs dut (.*);

  int  error_count = 0;
  bit  finished = 0;
  int  passes = 0;
  bit  access_error = 0;

  // Events of the three W1C bits, with the input that sets each
  string names [3] = '{"DONE", "AXI_ERROR", "DECODE_ERROR"};
  int    bits [3] = '{2, 3, 4};

  task automatic fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0t: %s", $realtime, message);
  endtask

  final begin
    $display("summary: %0d passes, errors %0d", passes, error_count);
    if (error_count == 0 && finished)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Drive the inputs for one cycle, after the rising edge
  task automatic cycle_with(bit access, bit write, logic [11:0] address, logic [31:0] data, int event_bit);
    reg_access = access;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    pass_end = event_bit == 2;
    axi_error = event_bit == 3;
    axi_decode_error = event_bit == 4;
    #(period_ns / 8.0);
    access_error = reg_error;
    @(posedge clk);
    #(period_ns / 4.0);
    reg_access = 0;
    reg_write = 0;
    pass_end = 0;
    axi_error = 0;
    axi_decode_error = 0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) cycle_with(0, 0, STATUS_ADDRESS, 0, -1);
  endtask

  // Read STATUS in the current cycle, as the bridge takes reg_rdata with reg_access
  task automatic read_status(output logic [31:0] value);
    reg_access = 1;
    reg_write = 0;
    reg_addr = STATUS_ADDRESS;
    #(period_ns / 8.0);
    value = reg_rdata;
    cycle_with(1, 0, STATUS_ADDRESS, 0, -1);
    if (access_error)
      fail("read of STATUS: reg_error");
  endtask

  // Latency from an event to the first read that shows it, at most two cycles by the specification
  task automatic set_latency(int index, output int latency);
    logic [31:0] value;
    latency = -1;
    cycle_with(0, 0, STATUS_ADDRESS, 0, bits[index]);
    for (int c = 1; c <= 4 && latency < 0; c++) begin
      read_status(value);
      if (value[bits[index]])
        latency = c;
    end
    if (latency < 0 || latency > 2)
      fail($sformatf("STATUS.%s shows an event after %0d cycles, more than two", names[index], latency));
  endtask

  // A write of 1 in a given cycle against an event in cycle 0, whose set lands at the end of cycle latency - 1
  task automatic clear_against_event(int index, int latency, int clear_cycle, output bit value);
    logic [31:0] status;
    for (int c = 0; c <= latency + 2; c++) begin
      bit clear = c == clear_cycle;
      cycle_with(clear, clear, STATUS_ADDRESS, clear ? 32'(1) << bits[index] : 32'h0, c == 0 ? bits[index] : -1);
    end
    read_status(status);
    value = status[bits[index]];
  endtask

  task automatic run_w1c();
    int latency;
    bit value;
    foreach (bits[index]) begin
      set_latency(index, latency);
      $display("w1c: STATUS.%s shows an event %0d cycles later", names[index], latency);
      if (latency < 0)
        continue;
      cycle_with(1, 1, STATUS_ADDRESS, 32'h1c, -1);
      for (int clear_cycle = latency - 2; clear_cycle <= latency + 1; clear_cycle++) begin
        if (clear_cycle < 0)
          continue;
        clear_against_event(index, latency, clear_cycle, value);
        $display("w1c: STATUS.%s %0d after a write of 1 in cycle %0d, the set landing at the end of cycle %0d",
                 names[index], value, clear_cycle, latency - 1);
        if (clear_cycle == latency - 1 && !value)
          fail($sformatf("STATUS.%s set and clear in the same cycle: the clear won", names[index]));
        else if (value != (clear_cycle < latency))
          fail($sformatf("STATUS.%s %0d after a write of 1 in cycle %0d, expected %0d", names[index], value,
                         clear_cycle, clear_cycle < latency));
        cycle_with(1, 1, STATUS_ADDRESS, 32'h1c, -1);
      end
    end
  endtask

  // Every pass started by a write to START and ended by pass_end, with PASS_COUNT read around its wrap
  task automatic run_pass_count();
    logic [31:0] value;

    // Start from reset, since the pass ends of the W1C trials count too
    rst = 1;
    idle(2);
    rst = 0;
    read_status(value);
    if (value !== 0)
      fail($sformatf("STATUS %h after reset", value));
    cycle_with(1, 1, STRIDE_ADDRESS, 1, -1);
    cycle_with(1, 1, SIZE_ADDRESS, 32'h0001_0001, -1);
    cycle_with(1, 1, FACE_ADDRESS, 32'h0000_0100, -1);
    cycle_with(1, 1, REGION_ADDRESS, 32'h0101_0000, -1);
    for (int pass = 0; pass < COUNT_WRAP + 3; pass++) begin
      cycle_with(1, 1, CONTROL_ADDRESS, 1, -1);
      if (access_error)
        fail($sformatf("START of pass %0d refused", pass));
      idle(2);
      cycle_with(0, 0, STATUS_ADDRESS, 0, 2);
      passes++;
      idle(2);
      if (passes % 4096 == 0 || passes >= COUNT_WRAP - 3) begin
        read_status(value);
        if (value[31:16] !== 16'(passes) || value[1:0] != 0)
          fail($sformatf("STATUS %h after %0d passes, PASS_COUNT expected %0d", value, passes, passes % COUNT_WRAP));
        if (passes >= COUNT_WRAP - 3)
          $display("pass_count: %0d passes, STATUS %h", passes, value);
      end
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (3) @(posedge clk);
    #(period_ns / 4.0);
    rst = 0;
    idle(2);
    $display("w1c: a write of 1 to each W1C bit of STATUS around an event that sets it");
    run_w1c();
    $display("pass_count: passes up to the wrap of PASS_COUNT and past it");
    run_pass_count();
    finished = 1;
    $finish;
  end

endmodule
