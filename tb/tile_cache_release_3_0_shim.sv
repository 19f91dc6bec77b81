// Release 3.0 tile cache and fill engine behind the two-lane write ports

`timescale 1ns/1ps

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
  input  logic [255:0] wr_data,
  output logic [1:0]   wr_grant,

  output logic         out_valid,
  output logic [159:0] out_window,
  output logic [5:0]   out_fx,
  output logic [5:0]   out_fy
);

  logic [3:0]  release_wr_valid;
  logic [7:0]  release_wr_row_phase;
  logic [31:0] release_wr_addr;
  logic [3:0]  release_wr_grant;

  // Split each cache word into its two source words on release 3.0's lanes 2p and 2p + 1
  // A word is offered only while neither of its two banks is read, so that both halves are written in one
  // cycle and the lanes stay paired.
  for (genvar p = 0; p < 2; p++) begin : gen_lane
    logic [1:0] row_phase;
    logic       banks_free;

    assign row_phase = wr_row_phase[2 * p +: 2];
    assign banks_free = !u_release.bank_read[{row_phase, 2'(2 * p)}] && !u_release.bank_read[{row_phase, 2'(2 * p + 1)}];
    assign release_wr_valid[2 * p +: 2] = {2{wr_valid[p] && banks_free}};
    assign release_wr_row_phase[4 * p +: 4] = {2{row_phase}};
    assign release_wr_addr[16 * p +: 16] = {2{wr_addr[8 * p +: 8]}};
    assign wr_grant[p] = release_wr_grant[2 * p] && release_wr_grant[2 * p + 1];
  end

  tile_cache_release_3_0 u_release (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .issue_valid  (issue_valid),
    .slot_tl      (slot_tl),
    .slot_tr      (slot_tr),
    .slot_bl      (slot_bl),
    .slot_br      (slot_br),
    .col          (col),
    .row_base     (row_base),
    .row_mode     (row_mode),
    .fx           (fx),
    .fy           (fy),
    .wr_valid     (release_wr_valid),
    .wr_row_phase (release_wr_row_phase),
    .wr_addr      (release_wr_addr),
    .wr_data      (wr_data),
    .wr_grant     (release_wr_grant),
    .out_valid    (out_valid),
    .out_window   (out_window),
    .out_fx       (out_fx),
    .out_fy       (out_fy)
  );

  // Present the two macros of each release 4.0 bank as one
  // Bank 2 r + p holds the source words of row phase r and source word phase 2 p or 2 p + 1.
  tile_cache_release_3_0_bank u_bank0 (
    .core_clk  (clk),
    .macro_clk ({u_release.u_bank1.u_ram.clk, u_release.u_bank0.u_ram.clk}),
    .macro_ce  ({u_release.u_bank1.u_ram.ce_in, u_release.u_bank0.u_ram.ce_in}),
    .macro_we  ({u_release.u_bank1.u_ram.we_in, u_release.u_bank0.u_ram.we_in}),
    .macro_addr({u_release.u_bank1.u_ram.addr_in, u_release.u_bank0.u_ram.addr_in}),
    .macro_wd  ({u_release.u_bank1.u_ram.wd_in, u_release.u_bank0.u_ram.wd_in})
  );

  tile_cache_release_3_0_bank u_bank1 (
    .core_clk  (clk),
    .macro_clk ({u_release.u_bank3.u_ram.clk, u_release.u_bank2.u_ram.clk}),
    .macro_ce  ({u_release.u_bank3.u_ram.ce_in, u_release.u_bank2.u_ram.ce_in}),
    .macro_we  ({u_release.u_bank3.u_ram.we_in, u_release.u_bank2.u_ram.we_in}),
    .macro_addr({u_release.u_bank3.u_ram.addr_in, u_release.u_bank2.u_ram.addr_in}),
    .macro_wd  ({u_release.u_bank3.u_ram.wd_in, u_release.u_bank2.u_ram.wd_in})
  );

  tile_cache_release_3_0_bank u_bank2 (
    .core_clk  (clk),
    .macro_clk ({u_release.u_bank5.u_ram.clk, u_release.u_bank4.u_ram.clk}),
    .macro_ce  ({u_release.u_bank5.u_ram.ce_in, u_release.u_bank4.u_ram.ce_in}),
    .macro_we  ({u_release.u_bank5.u_ram.we_in, u_release.u_bank4.u_ram.we_in}),
    .macro_addr({u_release.u_bank5.u_ram.addr_in, u_release.u_bank4.u_ram.addr_in}),
    .macro_wd  ({u_release.u_bank5.u_ram.wd_in, u_release.u_bank4.u_ram.wd_in})
  );

  tile_cache_release_3_0_bank u_bank3 (
    .core_clk  (clk),
    .macro_clk ({u_release.u_bank7.u_ram.clk, u_release.u_bank6.u_ram.clk}),
    .macro_ce  ({u_release.u_bank7.u_ram.ce_in, u_release.u_bank6.u_ram.ce_in}),
    .macro_we  ({u_release.u_bank7.u_ram.we_in, u_release.u_bank6.u_ram.we_in}),
    .macro_addr({u_release.u_bank7.u_ram.addr_in, u_release.u_bank6.u_ram.addr_in}),
    .macro_wd  ({u_release.u_bank7.u_ram.wd_in, u_release.u_bank6.u_ram.wd_in})
  );

  tile_cache_release_3_0_bank u_bank4 (
    .core_clk  (clk),
    .macro_clk ({u_release.u_bank9.u_ram.clk, u_release.u_bank8.u_ram.clk}),
    .macro_ce  ({u_release.u_bank9.u_ram.ce_in, u_release.u_bank8.u_ram.ce_in}),
    .macro_we  ({u_release.u_bank9.u_ram.we_in, u_release.u_bank8.u_ram.we_in}),
    .macro_addr({u_release.u_bank9.u_ram.addr_in, u_release.u_bank8.u_ram.addr_in}),
    .macro_wd  ({u_release.u_bank9.u_ram.wd_in, u_release.u_bank8.u_ram.wd_in})
  );

  tile_cache_release_3_0_bank u_bank5 (
    .core_clk  (clk),
    .macro_clk ({u_release.u_bank11.u_ram.clk, u_release.u_bank10.u_ram.clk}),
    .macro_ce  ({u_release.u_bank11.u_ram.ce_in, u_release.u_bank10.u_ram.ce_in}),
    .macro_we  ({u_release.u_bank11.u_ram.we_in, u_release.u_bank10.u_ram.we_in}),
    .macro_addr({u_release.u_bank11.u_ram.addr_in, u_release.u_bank10.u_ram.addr_in}),
    .macro_wd  ({u_release.u_bank11.u_ram.wd_in, u_release.u_bank10.u_ram.wd_in})
  );

  tile_cache_release_3_0_bank u_bank6 (
    .core_clk  (clk),
    .macro_clk ({u_release.u_bank13.u_ram.clk, u_release.u_bank12.u_ram.clk}),
    .macro_ce  ({u_release.u_bank13.u_ram.ce_in, u_release.u_bank12.u_ram.ce_in}),
    .macro_we  ({u_release.u_bank13.u_ram.we_in, u_release.u_bank12.u_ram.we_in}),
    .macro_addr({u_release.u_bank13.u_ram.addr_in, u_release.u_bank12.u_ram.addr_in}),
    .macro_wd  ({u_release.u_bank13.u_ram.wd_in, u_release.u_bank12.u_ram.wd_in})
  );

  tile_cache_release_3_0_bank u_bank7 (
    .core_clk  (clk),
    .macro_clk ({u_release.u_bank15.u_ram.clk, u_release.u_bank14.u_ram.clk}),
    .macro_ce  ({u_release.u_bank15.u_ram.ce_in, u_release.u_bank14.u_ram.ce_in}),
    .macro_we  ({u_release.u_bank15.u_ram.we_in, u_release.u_bank14.u_ram.we_in}),
    .macro_addr({u_release.u_bank15.u_ram.addr_in, u_release.u_bank14.u_ram.addr_in}),
    .macro_wd  ({u_release.u_bank15.u_ram.wd_in, u_release.u_bank14.u_ram.wd_in})
  );
endmodule

module tile_cache_release_3_0_bank (
  input logic            core_clk,
  input logic [1:0]      macro_clk,
  input logic [1:0]      macro_ce,
  input logic [1:0]      macro_we,
  input logic [1:0][7:0] macro_addr,
  input logic [1:0][63:0] macro_wd
);

  tile_cache_release_3_0_macros u_ram (
    .core_clk   (core_clk),
    .macro_clk  (macro_clk),
    .macro_ce   (macro_ce),
    .macro_we   (macro_we),
    .macro_addr (macro_addr),
    .macro_wd   (macro_wd)
  );

endmodule

module tile_cache_release_3_0_macros (
  input logic            core_clk,
  input logic [1:0]      macro_clk,
  input logic [1:0]      macro_ce,
  input logic [1:0]      macro_we,
  input logic [1:0][7:0] macro_addr,
  input logic [1:0][63:0] macro_wd
);

  logic         clk = 0;
  logic         ce_in;
  logic         we_in;
  logic [7:0]   addr_in;
  logic [127:0] wd_in;

  assign ce_in = |macro_ce;
  assign we_in = macro_ce[0] ? macro_we[0] : macro_we[1];
  assign addr_in = macro_ce[0] ? macro_addr[0] : macro_addr[1];
  assign wd_in = {macro_wd[1], macro_wd[0]};

  // Give one rising edge for each macro clocked at the core edge, all within the first quarter of the cycle
  always @(posedge core_clk) begin
    int clocked;
    #0.02;
    clocked = int'(macro_clk[0] === 1'b1) + int'(macro_clk[1] === 1'b1);
    for (int i = 0; i < clocked; i++) begin
      clk = 1;
      #0.03;
      clk = 0;
      #0.03;
    end
  end

endmodule

module fill_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic [33:0]  base_addr_64,
  input  logic [15:0]  stride,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [4:0]   fill_slot,
  input  logic [7:0]   fill_tc,
  input  logic [7:0]   fill_tr,
  output logic         filled_valid,
  output logic [4:0]   filled_slot,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [4:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [4:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  output logic         axi_error,
  output logic         axi_decode_error,

  output logic [1:0]   wr_valid,
  output logic [3:0]   wr_row_phase,
  output logic [15:0]  wr_addr,
  output logic [255:0] wr_data,
  input  logic [1:0]   wr_grant,
  output logic         hold_issue
);

  logic [3:0]  release_wr_valid;
  logic [7:0]  release_wr_row_phase;
  logic [31:0] release_wr_addr;

  // Grant lanes 2 p and 2 p + 1 together, so that they drain in step and each pair carries one cache word
  assign wr_valid = {release_wr_valid[2], release_wr_valid[0]};
  assign wr_row_phase = {release_wr_row_phase[5:4], release_wr_row_phase[1:0]};
  assign wr_addr = {release_wr_addr[23:16], release_wr_addr[7:0]};

  fill_engine_release_3_0 u_release (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .base_addr_64     (base_addr_64),
    .stride           (stride),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_slot        (fill_slot),
    .fill_tc          (fill_tc),
    .fill_tr          (fill_tr),
    .filled_valid     (filled_valid),
    .filled_slot      (filled_slot),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_error        (axi_error),
    .axi_decode_error (axi_decode_error),
    .wr_valid         (release_wr_valid),
    .wr_row_phase     (release_wr_row_phase),
    .wr_addr          (release_wr_addr),
    .wr_data          (wr_data),
    .wr_grant         ({{2{wr_grant[1]}}, {2{wr_grant[0]}}}),
    .hold_issue       (hold_issue)
  );

endmodule
