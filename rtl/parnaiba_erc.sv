// Parnaiba-ERC top

module parnaiba_erc #(
  parameter int CORDIC_ITERATIONS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [4:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [4:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  input  logic [511:0] ref_in,
  output logic [511:0] ref_out,
  input  logic         scan_en,
  input  logic         scan_mode,
  // Scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  // Synchronize resets
  logic rst;
  logic apb_rst;

  reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_out(rst)
  );

  reset_sync u_apb_reset_sync (
    .clk(apb_pclk),
    .rst_n_in(apb_presetn),
    .scan_mode(scan_mode),
    .rst_out(apb_rst)
  );

  assign scan_out = '0;

  // Pass the reference bus
  ref_pipeline u_ref_pipeline (
    .clk(clk),
    .ref_in(ref_in),
    .ref_out(ref_out)
  );

  // Carry register accesses
  logic        reg_access;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        pass_start;
  // Busy is only read through the STATUS register
  /* verilator lint_off UNUSEDSIGNAL */
  logic        pass_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        pass_end;
  logic        axi_error;
  logic        axi_decode_error;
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

  apb_bridge u_apb_bridge (
    .apb_pclk(apb_pclk),
    .apb_rst(apb_rst),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst(rst),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  config_regs u_config_regs (
    .clk(clk),
    .rst(rst),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .pass_start(pass_start),
    .pass_busy(pass_busy),
    .base_addr_64(base_addr_64),
    .stride(stride),
    .width_tiles(width_tiles),
    .height_tiles(height_tiles),
    .face_id(face_id),
    .plane(plane),
    .face_tiles(face_tiles),
    .col0(col0),
    .row0(row0),
    .cols(cols),
    .rows(rows),
    .pass_end(pass_end),
    .axi_error(axi_error),
    .axi_decode_error(axi_decode_error)
  );

  // Generate directions
  logic               ray_valid;
  logic               ray_ready;
  logic signed [17:0] ray_x;
  logic signed [17:0] ray_y;
  logic signed [17:0] ray_z;

  ray_generator u_ray_generator (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .pass_start(pass_start),
    .face_id(face_id),
    .face_tiles(face_tiles),
    .col0(col0),
    .row0(row0),
    .cols(cols),
    .rows(rows),
    .out_valid(ray_valid),
    .out_ready(ray_ready),
    .out_x(ray_x),
    .out_y(ray_y),
    .out_z(ray_z)
  );

  // Find longitude
  logic               longitude_valid;
  logic               longitude_ready;
  logic signed [20:0] longitude_magnitude;
  logic signed [21:0] longitude;
  logic [17:0]        longitude_z;

  cordic_vectoring #(
    .ITERATIONS(CORDIC_ITERATIONS),
    .WIDTH(21),
    .SIDE_WIDTH(18)
  ) u_cordic_longitude (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .in_valid(ray_valid),
    .in_ready(ray_ready),
    .in_p(21'(ray_x)),
    .in_q(21'(ray_y)),
    .in_side(ray_z),
    .out_valid(longitude_valid),
    .out_ready(longitude_ready),
    .out_mag(longitude_magnitude),
    .out_angle(longitude),
    .out_side(longitude_z)
  );

  // Correct the gain
  logic               scaled_valid;
  logic               scaled_ready;
  logic signed [20:0] scaled_radius;
  logic [39:0]        scaled_side;

  magnitude_scale #(
    .WIDTH(21),
    .SIDE_WIDTH(40)
  ) u_magnitude_scale (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .in_valid(longitude_valid),
    .in_ready(longitude_ready),
    .in_mag(longitude_magnitude),
    .in_side({longitude, longitude_z}),
    .out_valid(scaled_valid),
    .out_ready(scaled_ready),
    .out_r(scaled_radius),
    .out_side(scaled_side)
  );

  // Find latitude
  logic               angles_valid;
  logic               angles_ready;
  logic signed [21:0] latitude;
  logic [21:0]        angles_longitude;
  // The latitude magnitude is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [20:0] latitude_magnitude;
  /* verilator lint_on UNUSEDSIGNAL */

  cordic_vectoring #(
    .ITERATIONS(CORDIC_ITERATIONS),
    .WIDTH(21),
    .SIDE_WIDTH(22)
  ) u_cordic_latitude (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .in_valid(scaled_valid),
    .in_ready(scaled_ready),
    .in_p(scaled_radius),
    .in_q(21'($signed(scaled_side[17:0]))),
    .in_side(scaled_side[39:18]),
    .out_valid(angles_valid),
    .out_ready(angles_ready),
    .out_mag(latitude_magnitude),
    .out_angle(latitude),
    .out_side(angles_longitude)
  );

  // Look up tiles
  logic        fill_valid;
  logic        fill_ready;
  logic [4:0]  fill_slot;
  logic [7:0]  fill_tc;
  logic [7:0]  fill_tr;
  logic        filled_valid;
  logic [4:0]  filled_slot;
  logic        win_valid;
  logic        win_ready;
  logic [4:0]  win_slot_tl;
  logic [4:0]  win_slot_tr;
  logic [4:0]  win_slot_bl;
  logic [4:0]  win_slot_br;
  logic [5:0]  win_col;
  logic [3:0]  win_row_base;
  logic [2:0]  win_row_mode;
  logic [5:0]  win_fx;
  logic [5:0]  win_fy;
  logic        pop_valid;
  logic [7:0]  pop_sequence;
  logic [31:0] slot_filling;

  address_unit u_address_unit (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .pass_start(pass_start),
    .width_tiles(width_tiles),
    .height_tiles(height_tiles),
    .in_valid(angles_valid),
    .in_ready(angles_ready),
    .in_lon(angles_longitude),
    .in_lat(latitude),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_slot(fill_slot),
    .fill_tc(fill_tc),
    .fill_tr(fill_tr),
    .filled_valid(filled_valid),
    .filled_slot(filled_slot),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_slot_tl(win_slot_tl),
    .win_slot_tr(win_slot_tr),
    .win_slot_bl(win_slot_bl),
    .win_slot_br(win_slot_br),
    .win_col(win_col),
    .win_row_base(win_row_base),
    .win_row_mode(win_row_mode),
    .win_fx(win_fx),
    .win_fy(win_fy),
    .pop_valid(pop_valid),
    .pop_sequence(pop_sequence),
    .slot_filling(slot_filling)
  );

  // Queue windows
  logic       issue_valid;
  logic       issue_ready;
  logic       hold_issue;
  logic [4:0] issue_slot_tl;
  logic [4:0] issue_slot_tr;
  logic [4:0] issue_slot_bl;
  logic [4:0] issue_slot_br;
  logic [5:0] issue_col;
  logic [3:0] issue_row_base;
  logic [2:0] issue_row_mode;
  logic [5:0] issue_fx;
  logic [5:0] issue_fy;

  request_queue u_request_queue (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_slot_tl(win_slot_tl),
    .win_slot_tr(win_slot_tr),
    .win_slot_bl(win_slot_bl),
    .win_slot_br(win_slot_br),
    .win_col(win_col),
    .win_row_base(win_row_base),
    .win_row_mode(win_row_mode),
    .win_fx(win_fx),
    .win_fy(win_fy),
    .slot_filling(slot_filling),
    .issue_ready(issue_ready),
    .hold_issue(hold_issue),
    .issue_valid(issue_valid),
    .slot_tl(issue_slot_tl),
    .slot_tr(issue_slot_tr),
    .slot_bl(issue_slot_bl),
    .slot_br(issue_slot_br),
    .col(issue_col),
    .row_base(issue_row_base),
    .row_mode(issue_row_mode),
    .fx(issue_fx),
    .fy(issue_fy),
    .pop_valid(pop_valid),
    .pop_sequence(pop_sequence)
  );

  // Fill tiles
  logic [1:0]   wr_valid;
  logic [3:0]   wr_row_phase;
  logic [15:0]  wr_addr;
  logic [255:0] wr_data;
  logic [1:0]   wr_grant;

  // Hold axi_arvalid low while rst_n is low
  // rst_n is also the fabric's ARESETn, and AXI4 has a master drive ARVALID low during reset from whatever
  // point of the cycle it falls at, while the fill engine's register clears only through the synchronizer.
  // At the release that register is still clear, so the gate passes only the fall.
  logic arvalid_registered;

  assign axi_arvalid = arvalid_registered && rst_n;

  fill_engine u_fill_engine (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .base_addr_64(base_addr_64),
    .stride(stride),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_slot(fill_slot),
    .fill_tc(fill_tc),
    .fill_tr(fill_tr),
    .filled_valid(filled_valid),
    .filled_slot(filled_slot),
    .axi_arvalid(arvalid_registered),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_error(axi_error),
    .axi_decode_error(axi_decode_error),
    .wr_valid(wr_valid),
    .wr_row_phase(wr_row_phase),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_grant(wr_grant),
    .hold_issue(hold_issue)
  );

  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;

  // Read windows
  logic         window_valid;
  logic [159:0] window;
  logic [5:0]   window_fx;
  logic [5:0]   window_fy;

  tile_cache u_tile_cache (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .issue_valid(issue_valid),
    .slot_tl(issue_slot_tl),
    .slot_tr(issue_slot_tr),
    .slot_bl(issue_slot_bl),
    .slot_br(issue_slot_br),
    .col(issue_col),
    .row_base(issue_row_base),
    .row_mode(issue_row_mode),
    .fx(issue_fx),
    .fy(issue_fy),
    .wr_valid(wr_valid),
    .wr_row_phase(wr_row_phase),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_grant(wr_grant),
    .out_valid(window_valid),
    .out_window(window),
    .out_fx(window_fx),
    .out_fy(window_fy)
  );

  // Filter samples
  logic       sample_valid;
  logic [9:0] sample;

  bicubic_filter u_bicubic_filter (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .in_valid(window_valid),
    .in_window(window),
    .in_fx(window_fx),
    .in_fy(window_fy),
    .out_valid(sample_valid),
    .out_sample(sample)
  );

  // Pack output beats
  logic [14:0] region_tiles;
  logic [22:0] pass_samples;

  assign region_tiles = 15'(cols * rows);
  assign pass_samples = {region_tiles, 8'd0};

  output_packer u_output_packer (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .pass_start(pass_start),
    .plane(plane),
    .pass_samples(pass_samples),
    .in_valid(sample_valid),
    .in_sample(sample),
    .issue_ready(issue_ready),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .pass_end(pass_end)
  );

endmodule
