// Control and status registers

module config_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_access,
  input  logic        reg_write,
  // Address bits 1:0 select a byte and are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        pass_start,
  output logic        pass_busy,
  output logic [33:0] base_addr_64,
  output logic [15:0] stride,
  output logic [7:0]  width_tiles,
  output logic [8:0]  height_tiles,
  output logic [2:0]  face_id,
  output logic [1:0]  plane,
  output logic [7:0]  face_tiles,
  output logic [6:0]  col0,
  output logic [6:0]  row0,
  output logic [7:0]  cols,
  output logic [7:0]  rows,
  input  logic        pass_end,
  input  logic        axi_error,
  input  logic        axi_decode_error
);

  localparam logic [31:0] IDENTITY = 32'h4552_4302;

  // Word offsets
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_BASE_LO = 10'h004;
  localparam logic [9:0] ADDR_BASE_HI = 10'h005;
  localparam logic [9:0] ADDR_STRIDE = 10'h006;
  localparam logic [9:0] ADDR_SIZE = 10'h007;
  localparam logic [9:0] ADDR_FACE = 10'h008;
  localparam logic [9:0] ADDR_REGION = 10'h009;

  // Staging set
  logic [25:0] stage_base_lo;
  logic [7:0]  stage_base_hi;
  logic [15:0] stage_stride;
  logic [7:0]  stage_width;
  logic [8:0]  stage_height;
  logic [2:0]  stage_face_id;
  logic [1:0]  stage_plane;
  logic [7:0]  stage_face_tiles;
  logic [6:0]  stage_col0;
  logic [6:0]  stage_row0;
  logic [7:0]  stage_cols;
  logic [7:0]  stage_rows;

  logic        busy;
  logic        pending;
  logic        done;
  logic        axi_error_flag;
  logic [15:0] pass_count;
  logic        pass_end_seen;
  logic        axi_error_seen;
  logic        decode_error_flag;
  logic        decode_error_seen;

  logic [9:0]  word;
  logic        is_descriptor;
  logic        is_known;
  logic        write_access;
  logic        start_request;
  logic        staging_bad;
  logic        start_accepted;
  logic        start_now;
  logic [8:0]  col_end;
  logic [8:0]  row_end;
  logic        clear_done;
  logic        clear_axi_error;
  logic        clear_decode_error;

  assign word = reg_addr[11:2];
  assign write_access = reg_access && reg_write;

  always_comb begin
    is_descriptor = 1'b0;
    case (word)
      ADDR_BASE_LO, ADDR_BASE_HI, ADDR_STRIDE, ADDR_SIZE, ADDR_FACE, ADDR_REGION: is_descriptor = 1'b1;
      default: is_descriptor = 1'b0;
    endcase
  end

  assign is_known = is_descriptor || (word == ADDR_ID) || (word == ADDR_CONTROL) || (word == ADDR_STATUS);

  // Check the staging set for a start
  assign col_end = {2'b00, stage_col0} + {1'b0, stage_cols};
  assign row_end = {2'b00, stage_row0} + {1'b0, stage_rows};

  assign staging_bad = (stage_face_id > 3'd5) || (stage_plane > 2'd2)
                    || (stage_face_tiles == 8'd0) || (stage_face_tiles > 8'd128)
                    || (stage_width == 8'd0) || (stage_width > 8'd160)
                    || (stage_height == 9'd0) || (stage_height > 9'd256)
                    || (stage_stride < {8'd0, stage_width})
                    || (stage_cols == 8'd0) || (stage_rows == 8'd0)
                    || (col_end > {1'b0, stage_face_tiles}) || (row_end > {1'b0, stage_face_tiles});

  assign start_request = write_access && (word == ADDR_CONTROL) && reg_wdata[0];
  assign start_accepted = start_request && !pending && !staging_bad;

  // Answer the access
  always_comb begin
    reg_error = 1'b0;
    if (reg_access) begin
      if (!is_known) begin
        reg_error = 1'b1;
      end else if (reg_write && is_descriptor && pending) begin
        reg_error = 1'b1;
      end else if (start_request && !start_accepted) begin
        reg_error = 1'b1;
      end
    end
  end

  always_comb begin
    reg_rdata = '0;
    case (word)
      ADDR_ID: reg_rdata = IDENTITY;
      ADDR_STATUS: reg_rdata = {pass_count, 11'd0, decode_error_flag, axi_error_flag, done, pending, busy};
      ADDR_BASE_LO: reg_rdata = {stage_base_lo, 6'd0};
      ADDR_BASE_HI: reg_rdata = {24'd0, stage_base_hi};
      ADDR_STRIDE: reg_rdata = {16'd0, stage_stride};
      ADDR_SIZE: reg_rdata = {7'd0, stage_height, 8'd0, stage_width};
      ADDR_FACE: reg_rdata = {16'd0, stage_face_tiles, 2'd0, stage_plane, 1'b0, stage_face_id};
      ADDR_REGION: reg_rdata = {stage_rows, stage_cols, 1'b0, stage_row0, 1'b0, stage_col0};
      default: reg_rdata = '0;
    endcase
  end

  // Write the staging set unless a pending pass locks it
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_base_lo <= '0;
      stage_base_hi <= '0;
      stage_stride <= '0;
      stage_width <= '0;
      stage_height <= '0;
      stage_face_id <= '0;
      stage_plane <= '0;
      stage_face_tiles <= '0;
      stage_col0 <= '0;
      stage_row0 <= '0;
      stage_cols <= '0;
      stage_rows <= '0;
    end else if (write_access && !pending) begin
      case (word)
        ADDR_BASE_LO: stage_base_lo <= reg_wdata[31:6];
        ADDR_BASE_HI: stage_base_hi <= reg_wdata[7:0];
        ADDR_STRIDE: stage_stride <= reg_wdata[15:0];
        ADDR_SIZE: begin
          stage_width <= reg_wdata[7:0];
          stage_height <= reg_wdata[24:16];
        end
        ADDR_FACE: begin
          stage_face_id <= reg_wdata[2:0];
          stage_plane <= reg_wdata[5:4];
          stage_face_tiles <= reg_wdata[15:8];
        end
        ADDR_REGION: begin
          stage_col0 <= reg_wdata[6:0];
          stage_row0 <= reg_wdata[14:8];
          stage_cols <= reg_wdata[23:16];
          stage_rows <= reg_wdata[31:24];
        end
        default: ;
      endcase
    end
  end

  // Register the events from the datapath
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_end_seen <= 1'b0;
      axi_error_seen <= 1'b0;
      decode_error_seen <= 1'b0;
    end else begin
      pass_end_seen <= pass_end;
      axi_error_seen <= axi_error;
      decode_error_seen <= axi_decode_error;
    end
  end

  // Sequence the passes
  assign start_now = (start_accepted && !busy) || (pass_end_seen && (pending || start_accepted));

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      pending <= 1'b0;
      pass_start <= 1'b0;
      pass_count <= '0;
    end else begin
      pass_start <= start_now;
      if (start_now) begin
        busy <= 1'b1;
      end else if (pass_end_seen) begin
        busy <= 1'b0;
      end
      if (start_now) begin
        pending <= 1'b0;
      end else if (start_accepted) begin
        pending <= 1'b1;
      end
      if (pass_end_seen) begin
        pass_count <= pass_count + 16'd1;
      end
    end
  end

  // Clear on a write of 1, unless the same cycle sets the bit
  assign clear_done = write_access && (word == ADDR_STATUS) && reg_wdata[2];
  assign clear_axi_error = write_access && (word == ADDR_STATUS) && reg_wdata[3];
  assign clear_decode_error = write_access && (word == ADDR_STATUS) && reg_wdata[4];

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      axi_error_flag <= 1'b0;
      decode_error_flag <= 1'b0;
    end else begin
      done <= pass_end_seen || (done && !clear_done);
      axi_error_flag <= axi_error_seen || (axi_error_flag && !clear_axi_error);
      decode_error_flag <= decode_error_seen || (decode_error_flag && !clear_decode_error);
    end
  end

  // Copy the staging set when a pass starts
  always_ff @(posedge clk) begin
    if (start_now) begin
      base_addr_64 <= {stage_base_hi, stage_base_lo};
      stride <= stage_stride;
      width_tiles <= stage_width;
      height_tiles <= stage_height;
      face_id <= stage_face_id;
      plane <= stage_plane;
      face_tiles <= stage_face_tiles;
      col0 <= stage_col0;
      row0 <= stage_row0;
      cols <= stage_cols;
      rows <= stage_rows;
    end
  end

  assign pass_busy = busy;

endmodule
