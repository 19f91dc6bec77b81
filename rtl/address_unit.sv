// Address unit

module address_unit (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,
  input  logic               pass_start,
  input  logic [7:0]         width_tiles,
  input  logic [8:0]         height_tiles,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic signed [21:0] in_lon,
  input  logic signed [21:0] in_lat,
  output logic               fill_valid,
  input  logic               fill_ready,
  output logic [4:0]         fill_slot,
  output logic [7:0]         fill_tc,
  output logic [7:0]         fill_tr,
  input  logic               filled_valid,
  input  logic [4:0]         filled_slot,
  output logic               win_valid,
  input  logic               win_ready,
  output logic [4:0]         win_slot_tl,
  output logic [4:0]         win_slot_tr,
  output logic [4:0]         win_slot_bl,
  output logic [4:0]         win_slot_br,
  output logic [5:0]         win_col,
  output logic [3:0]         win_row_base,
  output logic [2:0]         win_row_mode,
  output logic [5:0]         win_fx,
  output logic [5:0]         win_fy,
  input  logic               pop_valid,
  input  logic [7:0]         pop_sequence,
  output logic [31:0]        slot_filling
);

  localparam int SLOTS = 32;

  // Register plane constants
  logic [7:0]         width;
  logic [8:0]         height;
  logic [7:0]         width_last;
  logic               width_single;
  logic signed [13:0] height_minus3;
  logic signed [13:0] height_minus2;

  always_ff @(posedge clk) begin
    width <= width_tiles;
    height <= height_tiles;
    width_last <= width_tiles - 8'd1;
    width_single <= width_tiles == 8'd1;
    height_minus3 <= $signed({1'b0, height_tiles, 4'd0}) - 14'sd3;
    height_minus2 <= $signed({1'b0, height_tiles, 4'd0}) - 14'sd2;
  end

  // Buffer the input
  // in_ready comes straight from the entry count, so the stall of this pipeline never reaches the CORDIC.
  // The oldest entry always sits in the head register.
  logic [21:0] head_lon;
  logic [21:0] head_lat;
  logic [21:0] second_lon;
  logic [21:0] second_lat;
  logic [1:0]  skid_count;
  logic        skid_push;
  logic        skid_pop;
  logic        skid_any;
  logic        head_from_input;
  logic        head_from_second;
  logic        second_from_input;
  logic        shift;

  assign in_ready = skid_count != 2'd2;
  assign skid_push = in_valid && in_ready;
  assign skid_any = skid_count != 2'd0;
  assign skid_pop = shift && skid_any;
  assign head_from_input = skid_push && (skid_count == 2'd0 || (skid_count == 2'd1 && skid_pop));
  assign head_from_second = skid_pop && skid_count == 2'd2;
  assign second_from_input = skid_push && skid_count == 2'd1 && !skid_pop;

  always_ff @(posedge clk) begin
    if (head_from_input) begin
      head_lon <= in_lon;
      head_lat <= in_lat;
    end else if (head_from_second) begin
      head_lon <= second_lon;
      head_lat <= second_lat;
    end
    if (second_from_input) begin
      second_lon <= in_lon;
      second_lat <= in_lat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
    end
  end

  // Advance stage valids
  logic v1;
  logic v2;
  logic v3;
  logic v4;
  logic a_valid;
  logic a_done;
  logic a_accept;
  logic a_load;

  assign a_accept = !a_valid || a_done;
  assign shift = !v4 || a_accept;
  assign a_load = a_accept && v4;

  always_ff @(posedge clk) begin
    if (rst) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
      v3 <= 1'b0;
      v4 <= 1'b0;
    end else if (shift) begin
      v1 <= skid_any;
      v2 <= v1;
      v3 <= v2;
      v4 <= v3;
    end
  end

  // Stage 1: offset longitude, clamp latitude
  // The clamp is decided from the top bits of lat, in parallel with the subtraction.
  logic        lat_high;
  logic        lat_low;
  logic [21:0] lat_offset;
  logic [21:0] s1_lon_offset;
  logic [21:0] s1_lat_offset;
  logic        s1_clk;

  assign lat_high = !head_lat[21] && head_lat[20] && head_lat[19:0] != 20'd0;
  assign lat_low = head_lat[21] && !head_lat[20];
  assign lat_offset = 22'd1048576 - head_lat;

  clock_gate u_s1_gate (
    .clk(clk),
    .enable(skid_pop),
    .test_enable(test_enable),
    .gclk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_lon_offset <= {~head_lon[21], head_lon[20:0]};
    if (lat_high) begin
      s1_lat_offset <= 22'd0;
    end else if (lat_low) begin
      s1_lat_offset <= 22'd2097152;
    end else begin
      s1_lat_offset <= lat_offset;
    end
  end

  // Stage 2: form partial products
  // Two bits of the multiplier per product keep each one to a single adder.
  logic [23:0] s2_x_product [4];
  logic [23:0] s2_y_product [4];
  logic [21:0] s2_y_top;
  logic        s2_clk;

  clock_gate u_s2_gate (
    .clk(clk),
    .enable(shift && v1),
    .test_enable(test_enable),
    .gclk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    for (int g = 0; g < 4; g++) begin
      s2_x_product[g] <= s1_lon_offset * width[2 * g +: 2];
      s2_y_product[g] <= s1_lat_offset * height[2 * g +: 2];
    end
    s2_y_top <= height[8] ? s1_lat_offset : 22'd0;
  end

  // Stage 3: sum products, split tile column from remainder
  // With D = lon_offset * width_tiles - 2^17, the tile column of window column 0 is D >> 22 and
  // 3 * (D mod 2^22) holds the in-tile column in bits 23:18 and fx in bits 17:12. Both sums are cut where
  // the integer part starts, and the carry into the upper part is added in stage 4.
  logic [24:0]  x_low_sum;
  logic [8:0]   x_high_sum;
  // Bits below the fraction only carry into it
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]  y_low_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0]  y_high_sum;
  logic [8:0]   s3_column_high;
  logic [2:0]   s3_column_carry;
  logic [21:0]  s3_remainder;
  logic [13:0]  s3_row_high;
  logic [2:0]   s3_row_carry;
  logic [5:0]   s3_fy;
  logic         s3_clk;

  // Add 2^22 - 2^17 below the cut and take 2^22 off above it
  assign x_low_sum = {3'd0, s2_x_product[0][21:0]} + {3'd0, s2_x_product[1][19:0], 2'd0}
                     + {3'd0, s2_x_product[2][17:0], 4'd0} + {3'd0, s2_x_product[3][15:0], 6'd0} + 25'd4063232;
  assign x_high_sum = {7'd0, s2_x_product[0][23:22]} + {5'd0, s2_x_product[1][23:20]}
                      + {3'd0, s2_x_product[2][23:18]} + {1'b0, s2_x_product[3][23:16]};

  // Add 2^16 below the cut and take 2 * 2^17 off above it
  assign y_low_sum = {3'd0, s2_y_product[0][16:0]} + {3'd0, s2_y_product[1][14:0], 2'd0}
                     + {3'd0, s2_y_product[2][12:0], 4'd0} + {3'd0, s2_y_product[3][10:0], 6'd0}
                     + {3'd0, s2_y_top[8:0], 8'd0} + 20'd65536;
  assign y_high_sum = {7'd0, s2_y_product[0][23:17]} + {5'd0, s2_y_product[1][23:15]}
                      + {3'd0, s2_y_product[2][23:13]} + {1'b0, s2_y_product[3][23:11]} + {1'b0, s2_y_top[21:9]};

  clock_gate u_s3_gate (
    .clk(clk),
    .enable(shift && v2),
    .test_enable(test_enable),
    .gclk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_column_high <= x_high_sum;
    s3_column_carry <= x_low_sum[24:22];
    s3_remainder <= x_low_sum[21:0];
    s3_row_high <= y_high_sum;
    s3_row_carry <= y_low_sum[19:17];
    s3_fy <= y_low_sum[16:11];
  end

  // Stage 4: find window tiles and rows
  logic [8:0]         tile_column;
  logic signed [13:0] row;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] remainder_triple;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  column;
  logic        wrapped;
  logic [7:0]  tile_column_left;
  logic [7:0]  tile_column_right;
  logic        crosses_right;
  logic [2:0]  row_mode;
  logic        above;
  logic [7:0]  tile_row_top;
  logic [3:0]  row_base;
  logic        crosses_bottom;
  logic [7:0]  s4_tc_left;
  logic [7:0]  s4_tc_right;
  logic [7:0]  s4_tr_top;
  logic [7:0]  s4_tr_bottom;
  logic        s4_right;
  logic        s4_bottom;
  logic [5:0]  s4_col;
  logic [3:0]  s4_row_base;
  logic [2:0]  s4_row_mode;
  logic [5:0]  s4_fx;
  logic [5:0]  s4_fy;
  logic        s4_clk;

  assign tile_column = s3_column_high + {6'd0, s3_column_carry} - 9'd1;
  assign row = $signed(s3_row_high + {11'd0, s3_row_carry} - 14'd2);
  assign remainder_triple = {2'd0, s3_remainder} + {1'b0, s3_remainder, 1'b0};
  assign column = remainder_triple[23:18];
  assign wrapped = tile_column[8];
  assign tile_column_left = wrapped ? width_last : tile_column[7:0];
  assign tile_column_right = (wrapped || tile_column[7:0] == width_last) ? 8'd0 : tile_column[7:0] + 8'd1;
  assign crosses_right = column >= 6'd45 && !width_single;

  assign above = row[13];
  assign tile_row_top = above ? 8'd0 : row[11:4];
  assign row_base = above ? 4'd0 : row[3:0];

  always_comb begin
    if (row == -14'sd2) begin
      row_mode = 3'd1;
    end else if (row == -14'sd1) begin
      row_mode = 3'd2;
    end else if (row == height_minus3) begin
      row_mode = 3'd3;
    end else if (row == height_minus2) begin
      row_mode = 3'd4;
    end else begin
      row_mode = 3'd0;
    end
  end

  assign crosses_bottom = row_mode == 3'd0 && row[3:0] >= 4'd13;

  clock_gate u_s4_gate (
    .clk(clk),
    .enable(shift && v3),
    .test_enable(test_enable),
    .gclk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_tc_left <= tile_column_left;
    s4_tc_right <= tile_column_right;
    s4_tr_top <= tile_row_top;
    s4_tr_bottom <= tile_row_top + 8'd1;
    s4_right <= crosses_right;
    s4_bottom <= crosses_bottom;
    s4_col <= column;
    s4_row_base <= row_base;
    s4_row_mode <= row_mode;
    s4_fx <= remainder_triple[17:12];
    s4_fy <= s3_fy;
  end

  // Hold tag state
  logic [7:0]  tag_column [SLOTS];
  logic [7:0]  tag_row [SLOTS];
  logic [7:0]  last_reference [SLOTS];
  logic [SLOTS-1:0] tag_valid;
  logic [SLOTS-1:0] filling;
  logic [SLOTS-1:0] pinned;

  // Look up the four tiles
  // Tile k is top-left, top-right, bottom-left, bottom-right for k = 0 to 3.
  logic [SLOTS-1:0] column_left_match;
  logic [SLOTS-1:0] column_right_match;
  logic [SLOTS-1:0] row_top_match;
  logic [SLOTS-1:0] row_bottom_match;
  logic [SLOTS-1:0] hit_vector [4];
  logic [3:0]       lookup_hit;
  logic [4:0]       lookup_slot [4];
  logic [3:0]       lookup_distinct;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      column_left_match[s] = tag_column[s] == s4_tc_left;
      column_right_match[s] = tag_column[s] == s4_tc_right;
      row_top_match[s] = tag_row[s] == s4_tr_top;
      row_bottom_match[s] = tag_row[s] == s4_tr_bottom;
    end
    hit_vector[0] = tag_valid & column_left_match & row_top_match;
    hit_vector[1] = tag_valid & column_right_match & row_top_match;
    hit_vector[2] = tag_valid & column_left_match & row_bottom_match;
    hit_vector[3] = tag_valid & column_right_match & row_bottom_match;
    for (int k = 0; k < 4; k++) begin
      lookup_hit[k] = |hit_vector[k];
      lookup_slot[k] = 5'd0;
      for (int s = 0; s < SLOTS; s++) begin
        lookup_slot[k] = lookup_slot[k] | (hit_vector[k][s] ? 5'(s) : 5'd0);
      end
    end
  end

  assign lookup_distinct = {s4_right && s4_bottom, s4_bottom, s4_right, 1'b1};

  // Stage 5: pin hits and allocate misses
  // A window is taken into this stage only in a cycle without an allocation, so its lookup always sees the
  // tags left by every earlier window. It pins its hits in the next cycle, and its misses are allocated one a
  // cycle from then on, so no other window can take a slot that it hit.
  logic [7:0]  a_tc_left;
  logic [7:0]  a_tc_right;
  logic [7:0]  a_tr_top;
  logic [7:0]  a_tr_bottom;
  logic        a_right;
  logic        a_bottom;
  logic [5:0]  a_col;
  logic [3:0]  a_row_base;
  logic [2:0]  a_row_mode;
  logic [5:0]  a_fx;
  logic [5:0]  a_fy;
  logic [3:0]  a_hit;
  logic [4:0]  a_slot [4];
  logic [3:0]  a_need;
  logic        a_first;
  logic [7:0]  a_sequence;
  logic        a_clk;
  logic        a_slot_clk;
  logic        allocate;

  clock_gate u_a_gate (
    .clk(clk),
    .enable(a_load),
    .test_enable(test_enable),
    .gclk(a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_tc_left <= s4_tc_left;
    a_tc_right <= s4_tc_right;
    a_tr_top <= s4_tr_top;
    a_tr_bottom <= s4_tr_bottom;
    a_right <= s4_right;
    a_bottom <= s4_bottom;
    a_col <= s4_col;
    a_row_base <= s4_row_base;
    a_row_mode <= s4_row_mode;
    a_fx <= s4_fx;
    a_fy <= s4_fy;
    a_hit <= lookup_hit & lookup_distinct;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_need <= 4'd0;
      a_sequence <= 8'd0;
    end else begin
      if (a_accept) begin
        a_valid <= v4;
      end
      a_first <= a_load;
      if (a_load) begin
        a_need <= lookup_distinct & ~lookup_hit;
      end else if (allocate) begin
        a_need <= a_need & (a_need - 4'd1);
      end
      if (a_done) begin
        a_sequence <= a_sequence + 8'd1;
      end
    end
  end

  // Pick the tile to allocate
  logic [1:0] need_index;
  logic [7:0] need_column;
  logic [7:0] need_row;
  logic [2:0] need_count;

  always_comb begin
    need_index = 2'd3;
    for (int k = 2; k >= 0; k--) begin
      if (a_need[k]) begin
        need_index = 2'(k);
      end
    end
  end

  assign need_column = need_index[0] ? a_tc_right : a_tc_left;
  assign need_row = need_index[1] ? a_tr_bottom : a_tr_top;
  assign need_count = 3'(a_need[0]) + 3'(a_need[1]) + 3'(a_need[2]) + 3'(a_need[3]);

  // Record window slots
  clock_gate u_a_slot_gate (
    .clk(clk),
    .enable(a_load || allocate),
    .test_enable(test_enable),
    .gclk(a_slot_clk)
  );

  logic [4:0] allocate_slot;

  always_ff @(posedge a_slot_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (a_load) begin
        a_slot[k] <= lookup_slot[k];
      end else if (need_index == 2'(k)) begin
        a_slot[k] <= allocate_slot;
      end
    end
  end

  // Pin hits in the cycle after the lookup
  logic [SLOTS-1:0] pin_mask;
  logic [7:0]       pin_sequence;
  logic [SLOTS-1:0] hit_mask;

  always_comb begin
    hit_mask = '0;
    for (int k = 0; k < 4; k++) begin
      if (a_hit[k]) begin
        hit_mask[a_slot[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_mask <= '0;
    end else begin
      pin_mask <= (a_valid && a_first) ? hit_mask : '0;
    end
  end

  always_ff @(posedge clk) begin
    pin_sequence <= a_sequence;
  end

  // Choose the least recently used free slot
  // Bit pair(i, j) (i < j) is 1 when slot i is taken before slot j. Slots last referenced by one window rank
  // by slot number among themselves and after every slot of an earlier window.
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  function automatic int pair(input int i, input int j);
    pair = i * SLOTS - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [PAIRS-1:0] older;
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] least_recent;
  logic [5:0]       candidate_count;
  logic [SLOTS-1:0] allocate_mask;
  logic [SLOTS-1:0] referenced;

  assign candidate = ~pinned & ~filling & ~pin_mask;

  always_comb begin
    candidate_count = 6'd0;
    for (int s = 0; s < SLOTS; s++) begin
      candidate_count = candidate_count + 6'(candidate[s]);
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      least_recent[i] = candidate[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (j < i) begin
          least_recent[i] = least_recent[i] & (!candidate[j] || !older[pair(j, i)]);
        end else if (j > i) begin
          least_recent[i] = least_recent[i] & (!candidate[j] || older[pair(i, j)]);
        end
      end
    end
  end

  always_comb begin
    allocate_slot = 5'd0;
    for (int s = 0; s < SLOTS; s++) begin
      allocate_slot = allocate_slot | (least_recent[s] ? 5'(s) : 5'd0);
    end
  end

  // Allocate once enough slots are free for every miss of the window
  assign allocate = a_valid && !a_first && a_need != 4'd0 && candidate_count >= {3'd0, need_count};
  assign allocate_mask = allocate ? least_recent : '0;
  assign referenced = pin_mask | allocate_mask;

  // Collect the slots of the window in stage 5
  // A window's pins come in the cycle after its lookup and its allocations later, so clearing the set in
  // the lookup cycle starts it empty for every window.
  logic [SLOTS-1:0] window_slots;
  logic [SLOTS-1:0] window_referenced;

  assign window_referenced = referenced | window_slots;

  always_ff @(posedge clk) begin
    if (rst || a_first) begin
      window_slots <= '0;
    end else begin
      window_slots <= window_referenced;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      older <= '1;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = i + 1; j < SLOTS; j++) begin
          if (referenced[i] || referenced[j]) begin
            older[pair(i, j)] <= window_referenced[j];
          end
        end
      end
    end
  end

  // Update tags
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic tag_clk;
    logic reference_clk;

    clock_gate u_tag_gate (
      .clk(clk),
      .enable(allocate_mask[s]),
      .test_enable(test_enable),
      .gclk(tag_clk)
    );

    logic [7:0] column_stored;
    logic [7:0] row_stored;
    logic [7:0] reference_stored;

    always_ff @(posedge tag_clk) begin
      column_stored <= need_column;
      row_stored <= need_row;
    end

    assign tag_column[s] = column_stored;
    assign tag_row[s] = row_stored;

    clock_gate u_reference_gate (
      .clk(clk),
      .enable(referenced[s]),
      .test_enable(test_enable),
      .gclk(reference_clk)
    );

    // Pins and allocations in one cycle belong to the same window
    always_ff @(posedge reference_clk) begin
      reference_stored <= pin_mask[s] ? pin_sequence : a_sequence;
    end

    assign last_reference[s] = reference_stored;

    always_ff @(posedge clk) begin
      if (rst) begin
        tag_valid[s] <= 1'b0;
        filling[s] <= 1'b0;
        pinned[s] <= 1'b0;
      end else begin
        if (allocate_mask[s]) begin
          tag_valid[s] <= 1'b1;
        end else if (pass_start) begin
          tag_valid[s] <= 1'b0;
        end
        if (allocate_mask[s]) begin
          filling[s] <= 1'b1;
        end else if (filled_valid && filled_slot == 5'(s)) begin
          filling[s] <= 1'b0;
        end
        if (referenced[s]) begin
          pinned[s] <= 1'b1;
        end else if (pop_valid && pop_sequence == last_reference[s]) begin
          pinned[s] <= 1'b0;
        end
      end
    end
  end

  assign slot_filling = filling;

  // Emit the window to the queue
  logic win_clk;

  assign a_done = a_valid && a_need == 4'd0 && win_ready;

  clock_gate u_win_gate (
    .clk(clk),
    .enable(a_done),
    .test_enable(test_enable),
    .gclk(win_clk)
  );

  always_ff @(posedge win_clk) begin
    win_slot_tl <= a_slot[0];
    win_slot_tr <= a_right ? a_slot[1] : a_slot[0];
    win_slot_bl <= a_bottom ? a_slot[2] : a_slot[0];
    if (a_right && a_bottom) begin
      win_slot_br <= a_slot[3];
    end else if (a_right) begin
      win_slot_br <= a_slot[1];
    end else if (a_bottom) begin
      win_slot_br <= a_slot[2];
    end else begin
      win_slot_br <= a_slot[0];
    end
    win_col <= a_col;
    win_row_base <= a_row_base;
    win_row_mode <= a_row_mode;
    win_fx <= a_fx;
    win_fy <= a_fy;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= a_done;
    end
  end

  // Queue fill requests
  // Every entry is a filling slot whose request has not gone out, so 32 entries never overflow. Allocations
  // enter it a cycle late, to keep the allocation decision off the queue pointers.
  logic       request_push;
  logic [4:0] request_new;
  logic [4:0] request_slot [SLOTS];
  logic [4:0] request_write;
  logic [4:0] request_read;
  logic [5:0] request_count;
  logic       request_take;
  logic [4:0] request_head;
  logic       fill_clk;

  assign request_head = request_slot[request_read];
  assign request_take = request_count != 6'd0 && (!fill_valid || fill_ready);

  always_ff @(posedge clk) begin
    request_new <= allocate_slot;
    if (request_push) begin
      request_slot[request_write] <= request_new;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_push <= 1'b0;
      request_write <= 5'd0;
      request_read <= 5'd0;
      request_count <= 6'd0;
      fill_valid <= 1'b0;
    end else begin
      request_push <= allocate;
      if (request_push) begin
        request_write <= request_write + 5'd1;
      end
      if (request_take) begin
        request_read <= request_read + 5'd1;
      end
      request_count <= request_count + 6'(request_push) - 6'(request_take);
      if (request_take) begin
        fill_valid <= 1'b1;
      end else if (fill_ready) begin
        fill_valid <= 1'b0;
      end
    end
  end

  clock_gate u_fill_gate (
    .clk(clk),
    .enable(request_take),
    .test_enable(test_enable),
    .gclk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_slot <= request_head;
    fill_tc <= tag_column[request_head];
    fill_tr <= tag_row[request_head];
  end

endmodule
