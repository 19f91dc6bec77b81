// Address unit and request queue bench

`timescale 1ns/1ps

module address_unit_tb;

  localparam int WIDTH_TILES = 160;
  localparam int HEIGHT_TILES = 240;
  localparam longint W = 48 * WIDTH_TILES;
  localparam longint H = 16 * HEIGHT_TILES;
  localparam int SLOTS = 32;
  localparam int CYCLE_LIMIT = 400000;
  localparam int STALL_LIMIT = 5000;
  localparam int EXPECT_LIMIT = 2000;

  logic clk = 0;
  logic rst = 1;
  logic pass_start = 0;

  // Address unit input
  logic               in_valid = 0;
  wire                in_ready;
  logic signed [21:0] in_lon = 0;
  logic signed [21:0] in_lat = 0;

  // Fills
  wire        fill_valid;
  logic       fill_ready = 1;
  wire  [4:0] fill_slot;
  wire  [7:0] fill_tc;
  wire  [7:0] fill_tr;
  logic       filled_valid = 0;
  logic [4:0] filled_slot = 0;

  // Address unit to request queue
  wire        win_valid;
  wire        win_ready;
  wire  [4:0] win_slot_tl;
  wire  [4:0] win_slot_tr;
  wire  [4:0] win_slot_bl;
  wire  [4:0] win_slot_br;
  wire  [5:0] win_col;
  wire  [3:0] win_row_base;
  wire  [2:0] win_row_mode;
  wire  [5:0] win_fx;
  wire  [5:0] win_fy;
  wire        pop_valid;
  wire  [7:0] pop_sequence;
  wire [31:0] slot_filling;

  // Request queue issue
  logic       issue_ready = 0;
  logic       hold_issue = 0;
  wire        issue_valid;
  wire  [4:0] slot_tl;
  wire  [4:0] slot_tr;
  wire  [4:0] slot_bl;
  wire  [4:0] slot_br;
  wire  [5:0] col;
  wire  [3:0] row_base;
  wire  [2:0] row_mode;
  wire  [5:0] fx;
  wire  [5:0] fy;

  address_unit u_address_unit (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (1'b0),
    .pass_start   (pass_start),
    .width_tiles  (8'(WIDTH_TILES)),
    .height_tiles (9'(HEIGHT_TILES)),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_lon       (in_lon),
    .in_lat       (in_lat),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_slot    (fill_slot),
    .fill_tc      (fill_tc),
    .fill_tr      (fill_tr),
    .filled_valid (filled_valid),
    .filled_slot  (filled_slot),
    .win_valid    (win_valid),
    .win_ready    (win_ready),
    .win_slot_tl  (win_slot_tl),
    .win_slot_tr  (win_slot_tr),
    .win_slot_bl  (win_slot_bl),
    .win_slot_br  (win_slot_br),
    .win_col      (win_col),
    .win_row_base (win_row_base),
    .win_row_mode (win_row_mode),
    .win_fx       (win_fx),
    .win_fy       (win_fy),
    .pop_valid    (pop_valid),
    .pop_sequence (pop_sequence),
    .slot_filling (slot_filling)
  );

  request_queue u_request_queue (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (1'b0),
    .win_valid    (win_valid),
    .win_ready    (win_ready),
    .win_slot_tl  (win_slot_tl),
    .win_slot_tr  (win_slot_tr),
    .win_slot_bl  (win_slot_bl),
    .win_slot_br  (win_slot_br),
    .win_col      (win_col),
    .win_row_base (win_row_base),
    .win_row_mode (win_row_mode),
    .win_fx       (win_fx),
    .win_fy       (win_fy),
    .slot_filling (slot_filling),
    .issue_ready  (issue_ready),
    .hold_issue   (hold_issue),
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
    .pop_valid    (pop_valid),
    .pop_sequence (pop_sequence)
  );

  always #0.5 clk = ~clk;

  // Window of one output sample, as the specification's arithmetic places it
  typedef struct {
    int         index;
    logic [21:0] lon;
    logic [21:0] lat;
    int         tiles;
    int         tile_tc [4];
    int         tile_tr [4];
    logic [5:0] col;
    logic [3:0] row_base;
    logic [2:0] row_mode;
    logic [5:0] fx;
    logic [5:0] fy;
    logic [4:0] slot [4];
  } window_t;

  function automatic longint floor_mod(longint value, longint modulus);
    longint result = value % modulus;
    return result < 0 ? result + modulus : result;
  endfunction

  function automatic window_t place(logic signed [21:0] lon, logic signed [21:0] lat);
    window_t window;
    longint  lat_clamped;
    longint  sx;
    longint  sy;
    longint  xi;
    longint  yi;
    longint  top;
    longint  left_column;
    longint  right_column;
    longint  first_row;
    int      left_tile;
    int      right_tile;
    int      top_tile;
    bit      two_rows;

    lat_clamped = lat;
    if (lat_clamped < -(64'sd1 <<< 20))
      lat_clamped = -(64'sd1 <<< 20);
    if (lat_clamped > (64'sd1 <<< 20))
      lat_clamped = 64'sd1 <<< 20;
    sx = (((longint'(lon) + (64'sd1 <<< 21)) * W) >>> 16) - 32;
    sy = ((((64'sd1 <<< 20) - lat_clamped) * H) >>> 15) - 32;
    xi = sx >>> 6;
    yi = sy >>> 6;
    window.lon = lon;
    window.lat = lat;
    window.fx = 6'(floor_mod(sx, 64));
    window.fy = 6'(floor_mod(sy, 64));

    // Columns wrap at the seam
    left_column = floor_mod(xi - 1, W);
    right_column = floor_mod(xi + 2, W);
    window.col = 6'(left_column % 48);
    left_tile = int'(left_column / 48);
    right_tile = int'(right_column / 48);

    // Rows beyond the poles repeat the edge row
    top = yi - 1;
    two_rows = 0;
    if (top == -2) begin
      window.row_mode = 1;
      window.row_base = 0;
    end
    else if (top == -1) begin
      window.row_mode = 2;
      window.row_base = 0;
    end
    else if (top == H - 3) begin
      window.row_mode = 3;
      window.row_base = 13;
    end
    else if (top == H - 2) begin
      window.row_mode = 4;
      window.row_base = 14;
    end
    else begin
      window.row_mode = 0;
      window.row_base = 4'(floor_mod(top, 16));
      two_rows = floor_mod(top, 16) >= 13;
    end
    first_row = top < 0 ? 0 : top;
    top_tile = int'(first_row / 16);

    // Tiles in slot order: top-left, top-right, bottom-left, bottom-right
    window.tiles = two_rows ? 4 : 2;
    window.tile_tc[0] = left_tile;
    window.tile_tr[0] = top_tile;
    window.tile_tc[1] = right_tile;
    window.tile_tr[1] = top_tile;
    window.tile_tc[2] = left_tile;
    window.tile_tr[2] = top_tile + 1;
    window.tile_tc[3] = right_tile;
    window.tile_tr[3] = top_tile + 1;
    return window;
  endfunction

  // Angles that put window column 1 and row 1 at source sample (x, y)
  task automatic aim(longint x, int fraction_x, longint y, int fraction_y,
                     output logic signed [21:0] lon, output logic signed [21:0] lat);
    longint  target;
    longint  turn;
    window_t check;

    target = 64 * x + fraction_x + 32;
    if (target >= 64 * W)
      target -= 64 * W;
    turn = (target * 65536 + W - 1) / W;
    lon = 22'(turn - (64'sd1 <<< 21));
    target = 64 * y + fraction_y + 32;
    turn = (target * 32768 + H - 1) / H;
    lat = 22'((64'sd1 <<< 20) - turn);
    check = place(lon, lat);
    if (check.fx != 6'(fraction_x) || check.fy != 6'(fraction_y)
        || check.tile_tc[0] != int'(floor_mod(x - 1, W) / 48) || check.col != 6'(floor_mod(x - 1, W) % 48)) begin
      $display("ERROR bench: aim at (%0d, %0d) gave column %0d and fractions %0d, %0d", x, y, check.col,
               check.fx, check.fy);
      $fatal(1);
    end
  endtask

  // Slot contents as the fill requests and notifications show them
  typedef enum {EMPTY, FILLING, FILLED} slot_state_t;
  slot_state_t held_state [SLOTS];
  int          held_tc [SLOTS];
  int          held_tr [SLOTS];
  int          held_last_use [SLOTS];

  // Windows between the ports
  window_t sending[$];
  window_t accepted[$];
  window_t queued[$];
  int      sent_count = 0;
  int      pushed_count = 0;
  int      issued_count = 0;
  int      fill_count = 0;
  int      filled_count = 0;
  int      error_count = 0;
  longint  cycle = 0;
  longint  last_progress = 0;

  // Fill model
  typedef struct {
    int     slot;
    longint ready_cycle;
  } fill_t;
  fill_t  fills[$];
  int     fill_latency_min = 20;
  int     fill_latency_span = 0;
  int     fill_ready_percent = 100;
  int     issue_hold_percent = 0;
  int     input_gap_percent = 0;

  // Coverage of the cases
  int     s2_cases = 0;
  int     two_row_windows = 0;
  int     two_column_windows = 0;
  int     seam_windows = 0;
  int     clamped_windows = 0;
  int     refills = 0;

  task automatic fail(string message, bit always_print = 0);
    error_count++;
    if (error_count <= 30 || always_print)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic string tile_name(int tc, int tr);
    return $sformatf("(%0d, %0d)", tc, tr);
  endfunction

  function automatic bit slot_holds(int slot, int tc, int tr);
    return held_state[slot] != EMPTY && held_tc[slot] == tc && held_tr[slot] == tr;
  endfunction

  // Skip a slot that an earlier entry of the same window names for the same tile
  function automatic bit repeated(window_t window, int k);
    for (int earlier = 0; earlier < k; earlier++)
      if (window.slot[earlier] == window.slot[k] && window.tile_tc[earlier] == window.tile_tc[k]
          && window.tile_tr[earlier] == window.tile_tr[k])
        return 1;
    return 0;
  endfunction

  // Check that each slot a window uses holds the tile that it needs
  task automatic check_slots(window_t window, string when, bit need_filled);
    for (int k = 0; k < window.tiles; k++) begin
      int slot = window.slot[k];
      if (repeated(window, k))
        continue;
      if (!slot_holds(slot, window.tile_tc[k], window.tile_tr[k]))
        fail($sformatf("window %0d %s: slot %0d holds %s (%s), the window needs %s there", window.index, when,
                       slot, tile_name(held_tc[slot], held_tr[slot]), held_state[slot].name(),
                       tile_name(window.tile_tc[k], window.tile_tr[k])));
      else if (need_filled && held_state[slot] != FILLED)
        fail($sformatf("window %0d %s: slot %0d is still filling", window.index, when, slot));
    end
  endtask

  // A window can enter the queue before the fill request of its miss is presented
  bit     expecting [SLOTS];
  int     expected_tc [SLOTS];
  int     expected_tr [SLOTS];
  longint expected_by [SLOTS];

  task automatic check_queued_slots(window_t window);
    for (int k = 0; k < window.tiles; k++) begin
      int slot = window.slot[k];
      if (repeated(window, k))
        continue;
      if (slot_holds(slot, window.tile_tc[k], window.tile_tr[k]) && !expecting[slot])
        continue;
      if (expecting[slot]) begin
        if (expected_tc[slot] != window.tile_tc[k] || expected_tr[slot] != window.tile_tr[k])
          fail($sformatf("window %0d entering the queue: slot %0d is to be filled with %s, the window needs %s there",
                         window.index, slot, tile_name(expected_tc[slot], expected_tr[slot]),
                         tile_name(window.tile_tc[k], window.tile_tr[k])));
      end
      else begin
        expecting[slot] = 1;
        expected_tc[slot] = window.tile_tc[k];
        expected_tr[slot] = window.tile_tr[k];
        expected_by[slot] = cycle + EXPECT_LIMIT;
      end
    end
  endtask

  // Port monitor and scoreboard
  bit         fill_presented = 0;
  logic [4:0] presented_slot;
  logic [7:0] presented_tc;
  logic [7:0] presented_tr;

  always @(posedge clk) begin
    window_t window;
    window_t waiting[$];
    bit      needed;
    int      ready_fills[$];
    int      pick;

    cycle <= cycle + 1;
    if (!rst) begin

      // Take a filled notification
      if (filled_valid) begin
        if (held_state[filled_slot] != FILLING)
          fail($sformatf("slot %0d reported filled while %s", filled_slot, held_state[filled_slot].name()));
        held_state[filled_slot] = FILLED;
        filled_count++;
      end

      // Take an issued window
      if (issue_valid) begin
        if (!issue_ready || hold_issue)
          fail($sformatf("a window was issued with issue_ready %b and hold_issue %b", issue_ready, hold_issue));
        if (queued.size() == 0) begin
          fail("a window was issued with none queued");
        end
        else begin
          window = queued.pop_front();
          if ({slot_tl, slot_tr, slot_bl, slot_br} !== {window.slot[0], window.slot[1], window.slot[2], window.slot[3]}
              || {col, row_base, row_mode, fx, fy} !== {window.col, window.row_base, window.row_mode, window.fx, window.fy})
            fail($sformatf("window %0d left the queue changed", window.index));
          check_slots(window, "at issue", 1);
          issued_count++;
          last_progress = cycle;
        end
      end

      // Take a new fill request when it is first presented, since the slot is allocated by then
      if (fill_valid && fill_presented
          && {fill_slot, fill_tc, fill_tr} !== {presented_slot, presented_tc, presented_tr})
        fail("a fill request changed before it was taken");
      if (fill_valid && !fill_presented) begin
        fill_presented = 1;
        presented_slot = fill_slot;
        presented_tc = fill_tc;
        presented_tr = fill_tr;
        if (expecting[fill_slot]) begin
          if (expected_tc[fill_slot] != fill_tc || expected_tr[fill_slot] != fill_tr)
            fail($sformatf("slot %0d filled with %s, a queued window expects %s there", fill_slot,
                           tile_name(fill_tc, fill_tr), tile_name(expected_tc[fill_slot], expected_tr[fill_slot])));
          expecting[fill_slot] = 0;
        end
        if (held_state[fill_slot] == FILLING)
          fail($sformatf("slot %0d refilled with %s before its fill of %s ended", fill_slot,
                         tile_name(fill_tc, fill_tr), tile_name(held_tc[fill_slot], held_tr[fill_slot])));
        for (int slot = 0; slot < SLOTS; slot++)
          if (slot != fill_slot && slot_holds(slot, fill_tc, fill_tr))
            fail($sformatf("tile %s fetched into slot %0d while slot %0d holds it", tile_name(fill_tc, fill_tr),
                           fill_slot, slot));

        // A queued window may refer to the slot only for the tile being fetched
        foreach (queued[n])
          for (int k = 0; k < queued[n].tiles; k++)
            if (queued[n].slot[k] == fill_slot && !repeated(queued[n], k)
                && (queued[n].tile_tc[k] != fill_tc || queued[n].tile_tr[k] != fill_tr))
              fail($sformatf("slot %0d refilled with %s while queued window %0d needs its tile %s", fill_slot,
                             tile_name(fill_tc, fill_tr), queued[n].index,
                             tile_name(queued[n].tile_tc[k], queued[n].tile_tr[k])));

        // Every fetched tile is needed by a window not yet issued
        waiting = {queued, accepted};
        needed = 0;
        foreach (waiting[n])
          for (int k = 0; k < waiting[n].tiles; k++)
            if (waiting[n].tile_tc[k] == fill_tc && waiting[n].tile_tr[k] == fill_tr)
              needed = 1;
        if (!needed)
          fail($sformatf("tile %s fetched, which no waiting window needs", tile_name(fill_tc, fill_tr)));

        // Count the S2 case: the window after the first one that needs the new tile needs the old one
        if (held_state[fill_slot] != EMPTY) begin
          refills++;
          for (int n = 0; n + 1 < waiting.size(); n++)
            if (waiting[n].tile_tc[0] == fill_tc && waiting[n].tile_tr[0] == fill_tr) begin
              for (int k = 0; k < waiting[n + 1].tiles; k++)
                if (waiting[n + 1].tile_tc[k] == held_tc[fill_slot] && waiting[n + 1].tile_tr[k] == held_tr[fill_slot]) begin
                  s2_cases++;
                  break;
                end
              break;
            end
        end
        held_state[fill_slot] = FILLING;
        held_tc[fill_slot] = fill_tc;
        held_tr[fill_slot] = fill_tr;
        fill_count++;
        last_progress = cycle;
      end
      if (fill_valid && fill_ready) begin
        fill_presented = 0;
        fills.push_back('{slot: fill_slot, ready_cycle: cycle + fill_latency_min + $urandom_range(fill_latency_span)});
      end

      // Take a window into the queue
      if (win_valid && win_ready) begin
        if (accepted.size() == 0) begin
          fail("the queue took a window that the address unit was never given");
        end
        else begin
          window = accepted.pop_front();
          window.slot[0] = win_slot_tl;
          window.slot[1] = win_slot_tr;
          window.slot[2] = win_slot_bl;
          window.slot[3] = win_slot_br;
          if ({win_col, win_row_base, win_row_mode, win_fx, win_fy}
              !== {window.col, window.row_base, window.row_mode, window.fx, window.fy})
            fail($sformatf("window %0d: col %0d row %0d mode %0d fx %0d fy %0d, expected %0d %0d %0d %0d %0d",
                           window.index, win_col, win_row_base, win_row_mode, win_fx, win_fy, window.col,
                           window.row_base, window.row_mode, window.fx, window.fy));
          check_queued_slots(window);
          for (int k = 0; k < window.tiles; k++)
            held_last_use[window.slot[k]] = window.index;
          queued.push_back(window);
          pushed_count++;
          last_progress = cycle;
        end
      end

      // Expected fills that never came
      for (int slot = 0; slot < SLOTS; slot++)
        if (expecting[slot] && cycle > expected_by[slot]) begin
          fail($sformatf("no fill of %s into slot %0d, which a queued window refers to",
                         tile_name(expected_tc[slot], expected_tr[slot]), slot));
          expecting[slot] = 0;
        end

      // Take a window into the address unit
      if (in_valid && in_ready) begin
        window = sending.pop_front();
        accepted.push_back(window);
        last_progress = cycle;
      end
    end

    // Drive the inputs for the next cycle
    if (rst) begin
      in_valid <= 0;
      filled_valid <= 0;
    end
    else begin
      // Present the next window, the same one until it is taken
      if (sending.size() > 0 && (in_valid || $urandom_range(99) >= input_gap_percent)) begin
        in_valid <= 1;
        in_lon <= sending[0].lon;
        in_lat <= sending[0].lat;
      end
      else begin
        in_valid <= 0;
      end

      // End one fill whose time has come, in any order
      ready_fills = {};
      foreach (fills[n])
        if (fills[n].ready_cycle <= cycle)
          ready_fills.push_back(n);
      if (ready_fills.size() > 0) begin
        pick = ready_fills[$urandom_range(ready_fills.size() - 1)];
        filled_valid <= 1;
        filled_slot <= 5'(fills[pick].slot);
        fills.delete(pick);
      end
      else begin
        filled_valid <= 0;
      end

      fill_ready <= $urandom_range(99) < fill_ready_percent;
      hold_issue <= $urandom_range(99) < issue_hold_percent;
    end
  end

  // Queue a window for the address unit
  task automatic send_window(logic signed [21:0] lon, logic signed [21:0] lat);
    window_t window = place(lon, lat);
    window.index = sent_count;
    sent_count++;
    if (window.tiles == 4)
      two_row_windows++;
    if (window.tile_tc[0] != window.tile_tc[1])
      two_column_windows++;
    if (window.tile_tc[1] < window.tile_tc[0])
      seam_windows++;
    if (window.row_mode != 0)
      clamped_windows++;
    sending.push_back(window);
  endtask

  // Window inside one tile
  task automatic send_tile(int tc, int tr);
    logic signed [21:0] lon;
    logic signed [21:0] lat;
    aim(48 * tc + 10, 17, 16 * tr + 5, 40, lon, lat);
    send_window(lon, lat);
  endtask

  // Window across the edge from tile row tr to tr + 1
  task automatic send_two_rows(int tc, int tr);
    logic signed [21:0] lon;
    logic signed [21:0] lat;
    aim(48 * tc + 10, 5, 16 * tr + 16, 9, lon, lat);
    send_window(lon, lat);
  endtask

  // Wait until every window sent has been issued
  task automatic drain(string phase);
    last_progress = cycle;
    while (issued_count < sent_count) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("%s: no progress for %0d cycles, %0d of %0d windows issued", phase, STALL_LIMIT,
                       issued_count, sent_count), 1);
        finish_run();
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // Wait until n more windows are in the queue, or a number of cycles have gone by
  task automatic wait_pushed(int count, int cycles);
    for (int n = 0; n < cycles && pushed_count < count; n++)
      @(posedge clk);
  endtask

  task automatic start_pass();
    if (accepted.size() || queued.size() || sending.size() || fills.size())
      fail("a pass starts with work outstanding");
    @(posedge clk);
    pass_start <= 1;
    @(posedge clk);
    pass_start <= 0;
    foreach (held_state[slot]) begin
      held_state[slot] = EMPTY;
      held_tc[slot] = -1;
      held_tr[slot] = -1;
      held_last_use[slot] = -1;
      expecting[slot] = 0;
    end
    repeat (4) @(posedge clk);
  endtask

  function automatic int slot_of(int tc, int tr);
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_holds(slot, tc, tr))
        return slot;
    return -1;
  endfunction

  // Whether a queued or waiting window refers to a slot
  function automatic int pinned(int slot);
    foreach (queued[n])
      for (int k = 0; k < queued[n].tiles; k++)
        if (queued[n].slot[k] == slot)
          return 1;
    foreach (accepted[n])
      for (int k = 0; k < accepted[n].tiles; k++)
        if (slot_holds(slot, accepted[n].tile_tc[k], accepted[n].tile_tr[k]))
          return 1;
    return 0;
  endfunction

  // Warm-up: fill all 32 slots and let every window leave
  task automatic fill_all_slots();
    issue_ready <= 1;
    for (int k = 0; k < SLOTS; k++)
      send_tile(20 + k, 100);
    drain("warm-up");
    for (int slot = 0; slot < SLOTS; slot++)
      if (held_state[slot] != FILLED) begin
        fail($sformatf("warm-up left slot %0d %s", slot, held_state[slot].name()));
      end
    $display("warm-up: 32 slots filled, %0d fills", fill_count);
  endtask

  // R1: all slots but one pinned, then a window that hits the free slot and misses another tile
  task automatic case_r1();
    int fills_before;
    int free_slot;

    issue_ready <= 0;
    @(posedge clk);
    for (int k = 1; k < SLOTS; k++)
      send_tile(20 + k, 100);
    wait_pushed(pushed_count + SLOTS - 1, 2000);
    if (queued.size() != SLOTS - 1)
      fail($sformatf("r1: %0d windows queued, expected 31", queued.size()));
    repeat (20) @(posedge clk);
    free_slot = slot_of(20, 100);
    if (pinned(free_slot))
      fail("r1: the slot of tile (20, 100) is pinned before the case starts");
    $display("r1: 31 slots pinned, slot %0d holds tile (20, 100) unpinned", free_slot);

    // The window needs (20, 100), a hit on the free slot, and (20, 101), a miss
    fills_before = fill_count;
    send_two_rows(20, 100);
    repeat (300) @(posedge clk);
    if (fill_count != fills_before)
      fail($sformatf("r1: %0d fills while every slot was pinned", fill_count - fills_before));
    else
      $display("r1: no fill in 300 cycles with every slot pinned");
    if (issued_count != SLOTS)
      fail("r1: a window was issued while the queue was held");
    $display("r1: releasing the queue");

    issue_ready <= 1;
    drain("r1");
    if (slot_of(20, 100) != free_slot)
      fail("r1: tile (20, 100) moved");
    $display("r1: done, %0d fills", fill_count - fills_before);
  endtask

  // S2, one free slot: window n misses and takes it, window n + 1 needs its old tile
  task automatic case_s2_single();
    int free_slot;
    int old_tc;
    int old_tr;
    int fills_before;
    int cases_before;

    issue_ready <= 0;
    @(posedge clk);
    free_slot = 7;
    old_tc = held_tc[free_slot];
    old_tr = held_tr[free_slot];
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot != free_slot)
        send_tile(held_tc[slot], held_tr[slot]);
    wait_pushed(pushed_count + SLOTS - 1, 2000);
    if (queued.size() != SLOTS - 1)
      fail($sformatf("s2: %0d windows queued, expected 31", queued.size()));
    repeat (20) @(posedge clk);
    $display("s2: 31 slots pinned, slot %0d holds tile %s", free_slot, tile_name(old_tc, old_tr));

    fills_before = fill_count;
    cases_before = s2_cases;
    send_tile(60, 100);
    send_tile(old_tc, old_tr);
    repeat (300) @(posedge clk);
    if (fill_count != fills_before + 1)
      fail($sformatf("s2: %0d fills with one free slot, expected 1", fill_count - fills_before));
    else if (!slot_holds(free_slot, 60, 100))
      fail("s2: the miss did not take the free slot");
    else
      $display("s2: window n took slot %0d, window n + 1 waits", free_slot);
    if (s2_cases == cases_before)
      fail("s2: the case was not reached");
    $display("s2: releasing the queue");

    issue_ready <= 1;
    drain("s2 single");
    if (slot_of(old_tc, old_tr) < 0)
      fail($sformatf("s2: tile %s was not fetched again", tile_name(old_tc, old_tr)));
    $display("s2: done, tile %s fetched again into slot %0d", tile_name(old_tc, old_tr), slot_of(old_tc, old_tr));
  endtask

  // S2, alternating: each miss takes the least recently used free slot, the next window hits its old tile
  task automatic case_s2_alternating();
    int free_slots[$];
    int victims[$];
    int victim_tc[$];
    int victim_tr[$];
    int cases_before;
    int fills_before;
    int pairs;

    issue_ready <= 0;
    @(posedge clk);

    // Pin the even slots, which leaves 16 free
    for (int slot = 0; slot < SLOTS; slot += 2)
      send_tile(held_tc[slot], held_tr[slot]);
    wait_pushed(pushed_count + SLOTS / 2, 2000);
    repeat (20) @(posedge clk);

    // Order the free slots by last use, then by number
    for (int slot = 1; slot < SLOTS; slot += 2)
      free_slots.push_back(slot);
    free_slots.sort() with (held_last_use[item] * SLOTS + item);
    pairs = free_slots.size() / 2;

    // Window 2j misses a new tile; window 2j + 1 needs the tile of the slot that the miss should take
    cases_before = s2_cases;
    fills_before = fill_count;
    for (int j = 0; j < pairs; j++) begin
      int victim = free_slots[2 * j];
      victims.push_back(victim);
      victim_tc.push_back(held_tc[victim]);
      victim_tr.push_back(held_tr[victim]);
    end
    for (int j = 0; j < pairs; j++) begin
      send_tile(80 + j, 100);
      send_tile(victim_tc[j], victim_tr[j]);
    end
    repeat (400) @(posedge clk);
    $display("s2: %0d alternating pairs, %0d fills, %0d of them into the predicted slot, %0d cases reached",
             pairs, fill_count - fills_before, count_predicted(victims), s2_cases - cases_before);
    if (s2_cases == cases_before)
      fail("s2 alternating: the case was not reached");

    issue_ready <= 1;
    drain("s2 alternating");
  endtask

  function automatic int count_predicted(int victims[$]);
    int count = 0;
    foreach (victims[j])
      if (slot_holds(victims[j], 80 + j, 100))
        count++;
    return count;
  endfunction

  // Least recently used free slot by the specification, the lower-numbered one on a tie
  function automatic int least_recent_free();
    int choice = -1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (held_state[slot] == FILLING || pinned(slot))
        continue;
      if (choice < 0 || held_last_use[slot] < held_last_use[choice])
        choice = slot;
    end
    return choice;
  endfunction

  // Hit the tiles of the slots in the given order, then check the slot that each of a few misses takes
  // Every window touches one tile and is drained before the next, so each use has a window of its own and
  // every slot is free when a miss is looked up.
  task automatic lru_round(string name, int order[$], int misses, ref int next_tc);
    int fills_before;
    int expected;
    int taken;

    // Hit the slots in order
    foreach (order[n]) begin
      fills_before = fill_count;
      send_tile(held_tc[order[n]], held_tr[order[n]]);
      drain(name);
      if (fill_count != fills_before)
        fail($sformatf("%s: a hit on slot %0d started a fill", name, order[n]));
    end

    // Miss new tiles, each into the oldest free slot
    for (int m = 0; m < misses; m++) begin
      expected = least_recent_free();
      fills_before = fill_count;
      send_tile(next_tc, 60);
      drain(name);
      taken = slot_of(next_tc, 60);
      if (fill_count != fills_before + 1)
        fail($sformatf("%s: miss %0d started %0d fills, expected 1", name, m, fill_count - fills_before));
      else if (taken != expected)
        fail($sformatf("%s: miss %0d took slot %0d, the least recently used free slot is %0d", name, m, taken,
                       expected));
      else
        $display("%s: miss %0d took slot %0d", name, m, taken);
      next_tc++;
    end
  endtask

  // LRU choice: slot 22 oldest with slot 18 right behind it, then a random order of use
  task automatic case_lru();
    int order[$];
    int next_tc = 0;

    start_pass();
    issue_ready <= 1;

    // Use every slot once in this pass, so that the order of use is known
    for (int k = 0; k < SLOTS; k++)
      send_tile(100 + k, 50);
    drain("lru warm-up");
    for (int slot = 0; slot < SLOTS; slot++)
      if (held_state[slot] != FILLED || held_last_use[slot] < 0)
        fail($sformatf("lru warm-up left slot %0d %s", slot, held_state[slot].name()));

    // Make slot 22 the oldest and slot 18 the next
    order = {22, 18};
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot != 18 && slot != 22)
        order.push_back(slot);
    lru_round("lru 22 then 18", order, 6, next_tc);

    // Use every slot again in a random order
    order.shuffle();
    lru_round("lru shuffled", order, 8, next_tc);
  endtask

  // Windows of one to four tiles for the LRU checks
  // Bit 0 of the shape takes the window across a tile column edge, bit 1 across a tile row edge.
  localparam int ACROSS_COLUMNS = 1;
  localparam int ACROSS_ROWS = 2;

  typedef int slot_queue_t[$];

  int lru_windows = 0;
  int lru_multiple_misses = 0;
  int lru_hits_and_misses = 0;
  int lru_number_ties = 0;

  function automatic string slot_list(slot_queue_t slots);
    string text = "";
    foreach (slots[n])
      text = {text, n == 0 ? "" : " ", $sformatf("%0d", slots[n])};
    return {"{", text, "}"};
  endfunction

  function automatic bit listed(slot_queue_t slots, int slot);
    foreach (slots[n])
      if (slots[n] == slot)
        return 1;
    return 0;
  endfunction

  // Every slot but the given ones, by number
  function automatic slot_queue_t other_slots(int first, int second = -1);
    slot_queue_t slots;
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot != first && slot != second)
        slots.push_back(slot);
    return slots;
  endfunction

  // Send one window, drain it, and check the slots that its misses take
  // Every slot that the window hits or allocates counts as last used by it. The misses must take the free
  // slots whose last use is oldest, and of slots last used by the same window, the lower-numbered ones.
  task automatic lru_window(string name, int tc, int tr, int shape, bit quiet = 0);
    logic signed [21:0] lon;
    logic signed [21:0] lat;
    window_t            window;
    int                 tile_tc[$];
    int                 tile_tr[$];
    slot_queue_t        hits;
    int                 missed_tc[$];
    int                 missed_tr[$];
    slot_queue_t        free_slots;
    slot_queue_t        expected;
    slot_queue_t        taken;
    int                 misses;
    int                 index;
    int                 fills_before;
    bit                 seen;

    aim(48 * tc + ((shape & ACROSS_COLUMNS) ? 47 : 10), 17, 16 * tr + ((shape & ACROSS_ROWS) ? 16 : 5), 9, lon,
        lat);
    window = place(lon, lat);

    // Sort the distinct tiles into hits and misses
    for (int k = 0; k < window.tiles; k++) begin
      seen = 0;
      foreach (tile_tc[n])
        if (tile_tc[n] == window.tile_tc[k] && tile_tr[n] == window.tile_tr[k])
          seen = 1;
      if (seen)
        continue;
      tile_tc.push_back(window.tile_tc[k]);
      tile_tr.push_back(window.tile_tr[k]);
      if (slot_of(window.tile_tc[k], window.tile_tr[k]) >= 0) begin
        hits.push_back(slot_of(window.tile_tc[k], window.tile_tr[k]));
      end
      else begin
        missed_tc.push_back(window.tile_tc[k]);
        missed_tr.push_back(window.tile_tr[k]);
      end
    end
    misses = missed_tc.size();

    // Order the free slots by last use, then by number
    for (int slot = 0; slot < SLOTS; slot++)
      if (held_state[slot] != FILLING && !pinned(slot) && !listed(hits, slot))
        free_slots.push_back(slot);
    free_slots.sort() with (held_last_use[item] * SLOTS + item);
    for (int m = 0; m < misses && m < free_slots.size(); m++)
      expected.push_back(free_slots[m]);
    expected.sort();

    // Count the cases covered
    lru_windows++;
    if (misses >= 2)
      lru_multiple_misses++;
    if (misses > 0 && hits.size() > 0)
      lru_hits_and_misses++;
    if (misses > 0 && misses < free_slots.size()
        && held_last_use[free_slots[misses - 1]] == held_last_use[free_slots[misses]])
      lru_number_ties++;

    fills_before = fill_count;
    index = sent_count;
    send_window(lon, lat);
    drain(name);

    foreach (missed_tc[m])
      taken.push_back(slot_of(missed_tc[m], missed_tr[m]));
    taken.sort();
    if (fill_count != fills_before + misses)
      fail($sformatf("%s: window %0d with %0d misses started %0d fills", name, index, misses,
                     fill_count - fills_before));
    else if (taken != expected)
      fail($sformatf("%s: window %0d hit %s and took %s, the least recently used free slots are %s", name,
                     index, slot_list(hits), slot_list(taken), slot_list(expected)));
    else if (misses > 0 && !quiet)
      $display("%s: window %0d hit %s and took %s", name, index, slot_list(hits), slot_list(taken));
  endtask

  // Hit the tile of each slot in the given order, one window each
  task automatic lru_hit_slots(string name, slot_queue_t order);
    int tiles_tc[$];
    int tiles_tr[$];
    foreach (order[n]) begin
      tiles_tc.push_back(held_tc[order[n]]);
      tiles_tr.push_back(held_tr[order[n]]);
    end
    foreach (tiles_tc[n])
      lru_window(name, tiles_tc[n], tiles_tr[n], 0);
  endtask

  // LRU choice after windows that use several slots
  // Each case leaves two slots last used by one window as the oldest, in the order opposite to their
  // numbers, and then misses into them.
  task automatic case_lru_windows();
    slot_queue_t order;
    int          next_tc = 20;

    // Two misses in one window take slots 9 and 4
    order = {9, 4};
    lru_hit_slots("lru two misses", {order, other_slots(9, 4)});
    lru_window("lru two misses", next_tc, 64, ACROSS_ROWS);
    next_tc++;
    lru_hit_slots("lru two misses", other_slots(9, 4));
    for (int m = 0; m < 3; m++) begin
      lru_window("lru two misses", next_tc, 64, 0);
      next_tc++;
    end

    // A hit on slot 20, used before slot 3, and a miss into slot 3 in one window
    order = {20, 3};
    lru_hit_slots("lru hit and miss", {order, other_slots(3, 20)});
    if (slot_of(held_tc[20], held_tr[20] + 1) >= 0)
      fail("lru hit and miss: the tile below slot 20's is cached, so the case is not reached");
    lru_window("lru hit and miss", held_tc[20], held_tr[20], ACROSS_ROWS);
    lru_hit_slots("lru hit and miss", other_slots(3, 20));
    for (int m = 0; m < 3; m++) begin
      lru_window("lru hit and miss", next_tc, 64, 0);
      next_tc++;
    end

    // Two hits in one window on slot 25, used before slot 5
    order = {5, 25};
    lru_hit_slots("lru two hits", {order, other_slots(5, 25)});
    lru_window("lru two hits", next_tc, 64, ACROSS_ROWS);
    lru_hit_slots("lru two hits", {25, 5});
    lru_hit_slots("lru two hits", other_slots(5, 25));
    lru_window("lru two hits", next_tc, 64, ACROSS_ROWS);
    next_tc++;
    lru_hit_slots("lru two hits", other_slots(5, 25));
    for (int m = 0; m < 3; m++) begin
      lru_window("lru two hits", next_tc, 64, 0);
      next_tc++;
    end

    // Four misses in one window, then two hits and two misses
    lru_window("lru four tiles", next_tc, 64, ACROSS_COLUMNS | ACROSS_ROWS);
    lru_window("lru four tiles", next_tc + 1, 64, ACROSS_COLUMNS | ACROSS_ROWS);
    next_tc += 3;
    for (int m = 0; m < 3; m++) begin
      lru_window("lru four tiles", next_tc, 64, 0);
      next_tc++;
    end

    // Random windows of one to four tiles over 45 tiles
    for (int n = 0; n < 300; n++)
      lru_window("lru random", 140 + $urandom_range(7), 70 + $urandom_range(3), $urandom_range(3), 1);

    $display("lru windows: %0d windows, %0d with two or more misses, %0d with hits and misses, %0d ties by number",
             lru_windows, lru_multiple_misses, lru_hits_and_misses, lru_number_ties);
    if (lru_multiple_misses == 0 || lru_hits_and_misses == 0 || lru_number_ties == 0)
      fail("lru windows: a case was not reached");
  endtask

  // Random windows at the seam and the poles with random back-pressure
  task automatic random_windows(int count);
    logic signed [21:0] lon;
    logic signed [21:0] lat;
    window_t            recent[$];

    fill_latency_min = 4;
    fill_latency_span = 120;
    fill_ready_percent = 85;
    issue_hold_percent = 10;
    input_gap_percent = 20;
    for (int n = 0; n < count; n++) begin
      longint x;
      longint y;
      int     fraction_y;

      // Repeat a recent window now and then, so that hits and misses alternate
      if (recent.size() > 0 && $urandom_range(2) == 0) begin
        window_t again = recent[$urandom_range(recent.size() - 1)];
        send_window(again.lon, again.lat);
      end
      else begin
        if ($urandom_range(3) == 0)
          x = floor_mod(longint'($urandom_range(5)) - 3, W);
        else
          x = floor_mod(longint'($urandom_range(260)) - 130, W);
        case ($urandom_range(4))
          0: y = longint'($urandom_range(70)) - 1;
          1: y = H - 1 - longint'($urandom_range(70));
          2: y = 16 * 120 + longint'($urandom_range(40));
          3: y = $urandom_range(1) ? longint'($urandom_range(1)) - 1 : H - 1 - longint'($urandom_range(1));
          default: y = 16 * ($urandom_range(3) + 1) - 1;
        endcase
        fraction_y = $urandom_range(63);
        if (y == -1)
          fraction_y |= 32;
        if (y == H - 1)
          fraction_y &= 31;
        aim(x, $urandom_range(63), y, fraction_y, lon, lat);
        send_window(lon, lat);
        recent.push_back(sending[$]);
        if (recent.size() > 24)
          void'(recent.pop_front());
      end

      // Hold the queue for a while now and then, so that windows pin slots
      if ($urandom_range(99) < 3)
        issue_ready <= 0;
      else if ($urandom_range(99) < 10)
        issue_ready <= 1;

      if (sending.size() > 8) begin
        int spin = 0;
        while (sending.size() > 8) begin
          @(posedge clk);
          spin++;
          if (spin % 400 == 0)
            issue_ready <= 1;
          if (cycle - last_progress > STALL_LIMIT) begin
            fail($sformatf("random: no progress for %0d cycles", STALL_LIMIT), 1);
            finish_run();
          end
        end
      end
      if (n % 1000 == 999)
        $display("random: %0d windows sent, %0d issued, %0d fills, %0d refills", n + 1, issued_count,
                 fill_count, refills);
    end
    issue_ready <= 1;
    drain("random");
  endtask

  task automatic finish_run();
    $display("windows: %0d sent, %0d issued; fills: %0d requested, %0d ended, %0d into used slots", sent_count,
             issued_count, fill_count, filled_count, refills);
    $display("windows across tile rows %0d, across tile columns %0d, across the seam %0d, at a pole %0d",
             two_row_windows, two_column_windows, seam_windows, clamped_windows);
    $display("S2 cases reached: %0d", s2_cases);
    if (error_count == 0 && issued_count == sent_count)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  initial begin
    wait (cycle >= CYCLE_LIMIT);
    fail($sformatf("watchdog: the run passed %0d cycles", CYCLE_LIMIT), 1);
    finish_run();
  end

  // Run the cases
  initial begin
    int unsigned seed;
    int          random_count;
    int          directed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("windows=%d", random_count))
      random_count = 3000;
    if (!$value$plusargs("directed=%d", directed))
      directed = 1;
    process::self().srandom(seed);
    $display("address unit bench, seed %0d", seed);

    repeat (5) @(posedge clk);
    rst <= 0;
    start_pass();

    if (directed) begin
      fill_all_slots();
      case_r1();
      case_s2_single();
      case_s2_alternating();
      case_lru();
      case_lru_windows();
    end

    $display("random: %0d windows after a new pass", random_count);
    start_pass();
    random_windows(random_count);

    finish_run();
  end

endmodule
