// Fill engine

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
  // Fills count their own beats
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axi_error,
  output logic         axi_decode_error,

  output logic [1:0]   wr_valid,
  output logic [3:0]   wr_row_phase,
  output logic [15:0]  wr_addr,
  output logic [255:0] wr_data,
  input  logic [1:0]   wr_grant,
  output logic         hold_issue
);

  // Fill request queue
  localparam int REQUEST_DEPTH = 8;

  logic [REQUEST_DEPTH-1:0][4:0] request_slot;
  logic [REQUEST_DEPTH-1:0][7:0] request_tc;
  logic [REQUEST_DEPTH-1:0][7:0] request_tr;
  logic [2:0]                    request_write;
  logic [2:0]                    request_read;
  logic [3:0]                    request_count;
  logic                          request_push;
  logic                          request_pop;

  assign fill_ready = request_count != 4'(REQUEST_DEPTH);
  assign request_push = fill_valid && fill_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_write <= '0;
      request_read <= '0;
      request_count <= '0;
    end else begin
      request_write <= request_write + 3'(request_push);
      request_read <= request_read + 3'(request_pop);
      request_count <= request_count + 4'(request_push) - 4'(request_pop);
    end
  end

  for (genvar e = 0; e < REQUEST_DEPTH; e++) begin : gen_request
    logic       entry_gclk;
    logic [4:0] slot;
    logic [7:0] tc;
    logic [7:0] tr;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(request_push && request_write == 3'(e)),
      .test_enable(test_enable),
      .gclk(entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      slot <= fill_slot;
      tc <= fill_tc;
      tr <= fill_tr;
    end

    assign request_slot[e] = slot;
    assign request_tc[e] = tc;
    assign request_tr[e] = tr;
  end

  // Multiply stride by the tile row, two bits of the row at a time
  logic             product_gclk;
  logic             product_valid;
  logic [3:0][17:0] product_part;
  logic [4:0]       product_slot;
  logic [7:0]       product_tc;
  logic             start_valid;
  logic             start_load;

  assign start_load = product_valid && !start_valid;
  assign request_pop = request_count != '0 && (!product_valid || !start_valid);

  clock_gate u_product_gate (
    .clk(clk),
    .enable(request_pop),
    .test_enable(test_enable),
    .gclk(product_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= request_pop || (product_valid && start_valid);
    end
  end

  always_ff @(posedge product_gclk) begin
    for (int i = 0; i < 4; i++) begin
      product_part[i] <= 18'(stride) * 18'(request_tr[request_read][2 * i +: 2]);
    end
    product_slot <= request_slot[request_read];
    product_tc <= request_tc[request_read];
  end

  // Add base, row and column for the first burst of a fill
  // The sum is in 64-byte units, so it wraps at 2^34.
  logic        start_gclk;
  logic [33:0] start_sum;
  logic [33:0] start_addr;
  logic [4:0]  start_slot;
  logic        fill_start;

  always_comb begin
    start_sum = base_addr_64 + 34'(product_tc);
    for (int i = 0; i < 4; i++) begin
      start_sum = start_sum + (34'(product_part[i]) << (4 + 2 * i));
    end
  end

  clock_gate u_start_gate (
    .clk(clk),
    .enable(start_load),
    .test_enable(test_enable),
    .gclk(start_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= start_load || (start_valid && !fill_start);
    end
  end

  always_ff @(posedge start_gclk) begin
    start_addr <= start_sum;
    start_slot <= product_slot;
  end

  // Address channel, one burst per tile row
  // Each row after the first adds the stride to the address of the row above. The burst registers hand each
  // burst to the port stage below, and see only its registered ready.
  logic        burst_gclk;
  logic        burst_valid;
  logic [33:0] burst_addr;
  logic [3:0]  burst_row;
  logic [4:0]  burst_id;
  logic        burst_free;
  logic        burst_take;
  logic        next_row;
  logic        burst_load;
  logic        address_skid_valid;

  assign burst_take = burst_valid && !address_skid_valid;
  assign burst_free = !burst_valid || !address_skid_valid;
  assign next_row = burst_valid && burst_row != 4'd15;
  assign fill_start = burst_free && !next_row && start_valid;
  assign burst_load = burst_free && (next_row || start_valid);

  clock_gate u_burst_gate (
    .clk(clk),
    .enable(burst_load),
    .test_enable(test_enable),
    .gclk(burst_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_valid <= 1'b0;
    end else if (burst_free) begin
      burst_valid <= next_row || start_valid;
    end
  end

  always_ff @(posedge burst_gclk) begin
    if (next_row) begin
      burst_addr <= burst_addr + {18'd0, stride};
      burst_row <= burst_row + 4'd1;
    end else begin
      burst_addr <= start_addr;
      burst_row <= 4'd0;
      burst_id <= start_slot;
    end
  end

  // Hold a burst in the skid entry while the address port waits
  // A burst taken while axi_arvalid is set and axi_arready low waits here, and the port takes it before any
  // newer burst. axi_arready selects only the next valid flags and whether the port registers hold.
  logic        address_skid_gclk;
  logic [33:0] address_skid_addr;
  logic [4:0]  address_skid_id;
  logic        port_gclk;
  logic [33:0] port_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_arvalid <= 1'b0;
      address_skid_valid <= 1'b0;
    end else begin
      axi_arvalid <= axi_arready ? address_skid_valid || burst_take : axi_arvalid || burst_take;
      address_skid_valid <= !axi_arready && axi_arvalid && (address_skid_valid || burst_take);
    end
  end

  clock_gate u_address_skid_gate (
    .clk(clk),
    .enable(burst_take && axi_arvalid),
    .test_enable(test_enable),
    .gclk(address_skid_gclk)
  );

  always_ff @(posedge address_skid_gclk) begin
    address_skid_addr <= burst_addr;
    address_skid_id <= burst_id;
  end

  clock_gate u_port_gate (
    .clk(clk),
    .enable(burst_take || address_skid_valid),
    .test_enable(test_enable),
    .gclk(port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    if (axi_arready || !axi_arvalid) begin
      port_addr <= address_skid_valid ? address_skid_addr : burst_addr;
      axi_arid <= address_skid_valid ? address_skid_id : burst_id;
    end
  end

  assign axi_araddr = {port_addr, 6'd0};

  // Count beats still to come
  logic        address_done;
  logic [10:0] outstanding;
  logic        beat_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_done <= 1'b0;
      outstanding <= '0;
    end else begin
      address_done <= axi_arvalid && axi_arready;
      outstanding <= outstanding + {9'd0, address_done, 1'b0} - 11'(beat_valid);
    end
  end

  // Capture the read data channel
  // The port registers load in every cycle in which axi_rready is set, so that their clock gate is enabled from a
  // register and no read data pin reaches a gate enable. beat_valid marks the cycles in which they hold an
  // accepted beat.
  logic         beat_gclk;
  logic [4:0]   beat_id;
  logic [255:0] beat_data;
  logic         beat_error;
  logic         beat_resp_low;

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(axi_rready),
    .test_enable(test_enable),
    .gclk(beat_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge beat_gclk) begin
    beat_id <= axi_rid;
    beat_data <= axi_rdata;
    beat_error <= axi_rresp[1];
    beat_resp_low <= axi_rresp[0];
  end

  // Flag error beats
  // The flags are gates of the port registers rather than registers of their own, so that the STATUS bits
  // still follow a beat by two cycles. DECERR is an error beat whose low response bit is set.
  assign axi_error = beat_valid && beat_error;
  assign axi_decode_error = axi_error && beat_resp_low;

  // Count beats per slot
  // Bursts of one ID return in order, so the count gives row and half of every beat.
  logic [31:0][4:0] beat_count;
  logic [4:0]       beat_number;

  assign beat_number = beat_count[beat_id];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
    end else if (beat_valid) begin
      beat_count[beat_id] <= beat_number + 5'd1;
    end
  end

  // Write buffer
  // A beat is two cache words, one in each word lane, so the lanes share one write pointer and the row
  // phase and address of each entry. Each lane drains on its own read pointer.
  logic [2:0]             buffer_write;
  logic [1:0][2:0]        lane_read;
  logic [2:0]             buffer_retire;
  logic [3:0][1:0]        entry_row_phase;
  logic [3:0][7:0]        entry_addr;
  logic [3:0]             entry_last;
  logic [3:0][1:0][119:0] entry_data;

  for (genvar e = 0; e < 4; e++) begin : gen_entry
    logic              entry_gclk;
    logic [1:0]        row_phase;
    logic [7:0]        addr;
    logic              last;
    logic [1:0][119:0] data;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(beat_valid && buffer_write[1:0] == 2'(e)),
      .test_enable(test_enable),
      .gclk(entry_gclk)
    );

    // Write zeros for an error beat
    always_ff @(posedge entry_gclk) begin
      row_phase <= beat_number[2:1];
      addr <= {beat_id, beat_number[4:3], beat_number[0]};
      last <= beat_number == 5'd31;
      for (int p = 0; p < 2; p++) begin
        data[p] <= beat_error ? '0 : {beat_data[128 * p + 64 +: 60], beat_data[128 * p +: 60]};
      end
    end

    assign entry_row_phase[e] = row_phase;
    assign entry_addr[e] = addr;
    assign entry_last[e] = last;
    assign entry_data[e] = data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write <= '0;
    end else begin
      buffer_write <= buffer_write + 3'(beat_valid);
    end
  end

  // Offer the oldest word of each lane
  for (genvar p = 0; p < 2; p++) begin : gen_lane
    logic [1:0] head;

    assign head = lane_read[p][1:0];
    assign wr_valid[p] = lane_read[p] != buffer_write;
    assign wr_row_phase[2 * p +: 2] = entry_row_phase[head];
    assign wr_addr[8 * p +: 8] = entry_addr[head];
    assign wr_data[128 * p +: 128] = {4'd0, entry_data[head][p][119:60], 4'd0, entry_data[head][p][59:0]};

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_read[p] <= '0;
      end else begin
        lane_read[p] <= lane_read[p] + 3'(wr_valid[p] && wr_grant[p]);
      end
    end
  end

  // Hold the issue once a head word has waited eight cycles
  logic [1:0][3:0] lane_wait;
  logic [1:0]      lane_overdue;

  for (genvar p = 0; p < 2; p++) begin : gen_wait
    assign lane_overdue[p] = wr_valid[p] && !wr_grant[p] && lane_wait[p] == 4'd7;

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_wait[p] <= '0;
      end else if (!wr_valid[p] || wr_grant[p]) begin
        lane_wait[p] <= '0;
      end else if (lane_wait[p] != 4'd8) begin
        lane_wait[p] <= lane_wait[p] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_issue <= 1'b0;
    end else begin
      hold_issue <= |lane_overdue;
    end
  end

  // Retire a beat once both lanes have written it
  logic beat_retire;

  assign beat_retire = buffer_retire != buffer_write
                       && lane_read[0] != buffer_retire
                       && lane_read[1] != buffer_retire;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_retire <= '0;
      filled_valid <= 1'b0;
    end else begin
      buffer_retire <= buffer_retire + 3'(beat_retire);
      filled_valid <= beat_retire && entry_last[buffer_retire[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_retire) begin
      filled_slot <= entry_addr[buffer_retire[1:0]][7:3];
    end
  end

  // Accept read data while a beat fits in every lane
  // The count takes a beat at the port in every cycle in which axi_rready is set, whether axi_rvalid is or not,
  // so that axi_rvalid stays off the path to axi_rready. It uses the read pointers before this cycle's grants,
  // which is safe and keeps the grants off that path too. A beat needs an entry one cycle after the one that
  // accepts it.
  logic [1:0][2:0] lane_held;
  logic [2:0]      held_max;
  logic            entry_free;
  logic            reads_pending;

  always_comb begin
    held_max = '0;
    for (int p = 0; p < 2; p++) begin
      lane_held[p] = buffer_write + 3'(beat_valid) - lane_read[p];
      if (lane_held[p] > held_max) begin
        held_max = lane_held[p];
      end
    end
  end

  assign entry_free = held_max + 3'(axi_rready) < 3'd4;
  assign reads_pending = axi_arvalid || address_done || outstanding != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= entry_free && reads_pending;
    end
  end

endmodule
