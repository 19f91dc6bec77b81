--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -26,10 +26,11 @@
   output logic [7:0]  cols,
   output logic [7:0]  rows,
   input  logic        pass_end,
-  input  logic        axi_error
+  input  logic        axi_error,
+  input  logic        axi_decode_error
 );
 
-  localparam logic [31:0] IDENTITY = 32'h4552_4301;
+  localparam logic [31:0] IDENTITY = 32'h4552_4302;
 
   // Word offsets
   localparam logic [9:0] ADDR_ID = 10'h000;
@@ -63,6 +64,8 @@
   logic [15:0] pass_count;
   logic        pass_end_seen;
   logic        axi_error_seen;
+  logic        decode_error_flag;
+  logic        decode_error_seen;
 
   logic [9:0]  word;
   logic        is_descriptor;
@@ -76,6 +79,7 @@
   logic [8:0]  row_end;
   logic        clear_done;
   logic        clear_axi_error;
+  logic        clear_decode_error;
 
   assign word = reg_addr[11:2];
   assign write_access = reg_access && reg_write;
@@ -123,7 +127,7 @@
     reg_rdata = '0;
     case (word)
       ADDR_ID: reg_rdata = IDENTITY;
-      ADDR_STATUS: reg_rdata = {pass_count, 12'd0, axi_error_flag, done, pending, busy};
+      ADDR_STATUS: reg_rdata = {pass_count, 11'd0, decode_error_flag, axi_error_flag, done, pending, busy};
       ADDR_BASE_LO: reg_rdata = {stage_base_lo, 6'd0};
       ADDR_BASE_HI: reg_rdata = {24'd0, stage_base_hi};
       ADDR_STRIDE: reg_rdata = {16'd0, stage_stride};
@@ -179,9 +183,11 @@
     if (rst) begin
       pass_end_seen <= 1'b0;
       axi_error_seen <= 1'b0;
+      decode_error_seen <= 1'b0;
     end else begin
       pass_end_seen <= pass_end;
       axi_error_seen <= axi_error;
+      decode_error_seen <= axi_decode_error;
     end
   end
 
@@ -215,14 +221,17 @@
   // Clear on a write of 1, unless the same cycle sets the bit
   assign clear_done = write_access && (word == ADDR_STATUS) && reg_wdata[2];
   assign clear_axi_error = write_access && (word == ADDR_STATUS) && reg_wdata[3];
+  assign clear_decode_error = write_access && (word == ADDR_STATUS) && reg_wdata[4];
 
   always_ff @(posedge clk) begin
     if (rst) begin
       done <= 1'b0;
       axi_error_flag <= 1'b0;
+      decode_error_flag <= 1'b0;
     end else begin
       done <= pass_end_seen || (done && !clear_done);
       axi_error_flag <= axi_error_seen || (axi_error_flag && !clear_axi_error);
+      decode_error_flag <= decode_error_seen || (decode_error_flag && !clear_decode_error);
     end
   end
 
--- a/rtl/fill_engine.sv
+++ b/rtl/fill_engine.sv
@@ -23,12 +23,13 @@
   output logic         axi_rready,
   input  logic [4:0]   axi_rid,
   input  logic [255:0] axi_rdata,
-  // Only bit 1 of the response and not the last flag decide anything
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [1:0]   axi_rresp,
+  // Fills count their own beats
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic         axi_rlast,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic         axi_error,
+  output logic         axi_decode_error,
 
   output logic [3:0]   wr_valid,
   output logic [7:0]   wr_row_phase,
@@ -242,6 +243,17 @@
     end
   end
 
+  // Tell DECERR from SLVERR
+  // The low response bit is sampled every cycle, so it needs no reset: it counts only with axi_error, which
+  // marks an accepted error beat in the same cycle.
+  logic         beat_resp_low;
+
+  always_ff @(posedge clk) begin
+    beat_resp_low <= axi_rresp[0];
+  end
+
+  assign axi_decode_error = axi_error && beat_resp_low;
+
   always_ff @(posedge beat_gclk) begin
     beat_id <= axi_rid;
     beat_data <= axi_rdata;
--- a/rtl/parnaiba_erc.sv
+++ b/rtl/parnaiba_erc.sv
@@ -83,6 +83,7 @@
   /* verilator lint_on UNUSEDSIGNAL */
   logic        pass_end;
   logic        axi_error;
+  logic        axi_decode_error;
   logic [33:0] base_addr_64;
   logic [15:0] stride;
   logic [7:0]  width_tiles;
@@ -139,7 +140,8 @@
     .cols(cols),
     .rows(rows),
     .pass_end(pass_end),
-    .axi_error(axi_error)
+    .axi_error(axi_error),
+    .axi_decode_error(axi_decode_error)
   );
 
   // Generate directions
@@ -381,6 +383,7 @@
     .axi_rresp(axi_rresp),
     .axi_rlast(axi_rlast),
     .axi_error(axi_error),
+    .axi_decode_error(axi_decode_error),
     .wr_valid(wr_valid),
     .wr_row_phase(wr_row_phase),
     .wr_addr(wr_addr),
