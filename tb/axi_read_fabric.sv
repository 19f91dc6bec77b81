// AXI4 read fabric model

`timescale 1ns/1ps

module axi_read_fabric #(
  parameter int MAX_FRAMES = 256
) (
  input  logic         clk,
  input  logic         aresetn,

  input  logic         arvalid,
  output logic         arready,
  input  logic [4:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,

  output logic         rvalid,
  input  logic         rready,
  output logic [4:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  int           frame_index,
  output int           error_count
);

  localparam int unsigned ERRORS_RULE = 0;
  localparam int unsigned ERRORS_MIXED = 1;
  localparam int unsigned ERRORS_SLVERR = 2;
  localparam int unsigned ERRORS_DECERR = 3;

  typedef struct packed {
    logic [4:0]  id;
    logic [39:0] addr;
    logic [31:0] ready_cycle;
    logic        errors;
    logic        beat;
    logic        first_fill;
  } burst_t;

  // Settings
  bit          workload_timing = 0;
  int unsigned ready_percent = 80;
  int unsigned gap_percent = 20;
  int unsigned latency_min = 4;
  int unsigned latency_span = 80;
  int unsigned long_latency_percent = 5;
  int unsigned outstanding_limit = 48;
  logic [63:0] random_state = 64'h9e3779b97f4a7c15;

  // Error responses and held error beats
  // Every beat of the first fill after a reset answers first_fill_response when it is not 0. With hold_errors
  // set, a beat that the address rule makes an error is kept back until the bench releases it, with
  // release_response as its response. With quiet set, no other beat is shown.
  int unsigned error_mode = ERRORS_RULE;
  logic [1:0]  first_fill_response = 2'd0;
  bit          hold_errors = 0;
  bit          quiet = 0;
  int          release_count = 0;
  logic [1:0]  release_response = 2'd3;
  logic [63:0] mix_state = 64'hbf58476d1ce4e5b9;

  // Frames of the passes
  logic [39:0] frame_base [MAX_FRAMES];
  logic [15:0] frame_stride [MAX_FRAMES];
  logic [7:0]  frame_width_tiles [MAX_FRAMES];
  logic [8:0]  frame_height_tiles [MAX_FRAMES];
  logic        frame_errors [MAX_FRAMES];
  int          frame_count = 0;

  // State
  burst_t      bursts[$];
  logic [31:0] edge_cycle = 0;
  int          reset_edges = 0;
  int          first_fill_id = -1;
  bit          first_fill_open = 0;
  logic        ar_waiting = 0;
  logic [4:0]  ar_waiting_id = 0;
  logic [39:0] ar_waiting_addr = 0;
  logic        fill_active [32];
  logic [7:0]  fill_column [32];
  logic [12:0] fill_next_row [32];
  logic        present_valid = 0;
  logic [4:0]  present_id = 0;
  int          present_gap = 0;
  int unsigned bursts_accepted = 0;
  int unsigned beats_delivered = 0;
  int unsigned error_beats = 0;
  int unsigned decode_beats = 0;

  // Port drive, changed half a cycle after the sampling edge
  logic         arready_drive = 0;
  logic         rvalid_drive = 0;
  logic [4:0]   rid_drive = 0;
  logic [255:0] rdata_drive = 0;
  logic [1:0]   rresp_drive = 0;
  logic         rlast_drive = 0;
  logic         arready_next = 0;
  logic         rvalid_next = 0;
  logic [4:0]   rid_next = 0;
  logic [255:0] rdata_next = 0;
  logic [1:0]   rresp_next = 0;
  logic         rlast_next = 0;

  initial begin
    error_count = 0;
    for (int i = 0; i < 32; i++) begin
      fill_active[i] = 0;
      fill_column[i] = 0;
      fill_next_row[i] = 0;
    end
  end

  assign arready = arready_drive & aresetn;
  assign rvalid = rvalid_drive & aresetn;
  assign rid = rid_drive;
  assign rdata = rdata_drive;
  assign rresp = rresp_drive;
  assign rlast = rlast_drive;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    logic [63:0] value = next_random();
    return int'(value[62:31] % limit);
  endfunction

  function automatic logic [31:0] hash32(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [63:0] source_word(logic [39:0] address);
    logic [31:0] first = {address[31:3], 3'b000};
    logic [63:0] word = 0;
    logic [31:0] hash;
    for (int lane = 0; lane < 6; lane++) begin
      hash = hash32(first + 32'(lane));
      word[10*lane +: 10] = hash[9:0];
    end
    hash = hash32(first + 32'd6);
    word[63:60] = hash[3:0];
    return word;
  endfunction

  // Error rule on the beat address
  function automatic logic [1:0] beat_response(logic [39:0] address, logic beat);
    logic [63:0] index = 64'(address >> 6) + 64'(beat);
    if (index % 53 == 7)
      return 2'd2;
    if (index % 59 == 11)
      return 2'd3;
    return 2'd0;
  endfunction

  // Response of a beat under the error mode, taken when the beat is first shown
  function automatic logic [1:0] shown_response(burst_t entry);
    logic [1:0] response = entry.errors ? beat_response(entry.addr, entry.beat) : 2'd0;
    logic [63:0] value;
    if (first_fill_response != 0 && entry.first_fill)
      return first_fill_response;
    if (response == 0 || error_mode == ERRORS_RULE)
      return response;
    if (error_mode == ERRORS_MIXED) begin
      mix_state ^= mix_state << 13;
      mix_state ^= mix_state >> 7;
      mix_state ^= mix_state << 17;
      value = mix_state;
      return value[40] ? 2'd3 : 2'd2;
    end
    return 2'(error_mode);
  endfunction

  function automatic bit beat_held(burst_t entry);
    return hold_errors && entry.errors && beat_response(entry.addr, entry.beat) != 0;
  endfunction

  // Find the error beats that wait for a release and could be shown now, one per ID
  function automatic void find_held(ref int found[$]);
    logic [31:0] seen = 0;
    found.delete();
    for (int i = 0; i < bursts.size(); i++) begin
      if (!seen[bursts[i].id]) begin
        seen[bursts[i].id] = 1;
        if (beat_held(bursts[i]) && (bursts[i].beat || bursts[i].ready_cycle <= edge_cycle + 1))
          found.push_back(i);
      end
    end
  endfunction

  function automatic int held_beats();
    int found[$];
    find_held(found);
    return found.size();
  endfunction

  task automatic fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR fabric cycle %0d: %s", edge_cycle, message);
  endtask

  task automatic configure(bit workload, logic [63:0] seed);
    workload_timing = workload;
    random_state = seed * 64'h2545f4914f6cdd1d + 64'h632be59bd9b4e019;
    if (random_state == 0)
      random_state = 64'h1;
    void'(next_random());
    mix_state = random_state ^ 64'hbf58476d1ce4e5b9;
    if (workload) begin
      outstanding_limit = 32;
    end
    else begin
      ready_percent = 30 + random_below(70);
      gap_percent = random_below(40);
      latency_min = 2 + random_below(30);
      latency_span = 10 + random_below(150);
      long_latency_percent = random_below(8);
      outstanding_limit = 8 + random_below(57);
    end
    $display("fabric: %s timing, arready %0d%%, gaps %0d%%, latency %0d+%0d, outstanding %0d",
             workload ? "workload" : "random", workload ? 100 : ready_percent, workload ? 0 : gap_percent,
             workload ? 96 : latency_min, workload ? 0 : latency_span, outstanding_limit);
  endtask

  task automatic set_frame(int index, logic [39:0] base, logic [15:0] stride, logic [7:0] width_tiles,
                           logic [8:0] height_tiles, logic errors);
    frame_base[index] = base;
    frame_stride[index] = stride;
    frame_width_tiles[index] = width_tiles;
    frame_height_tiles[index] = height_tiles;
    frame_errors[index] = errors;
    if (index >= frame_count)
      frame_count = index + 1;
  endtask

  // Check an address request against the running pass
  task automatic check_request(output logic errors);
    logic [39:0] offset;
    logic [33:0] units;
    logic [33:0] row;
    logic [33:0] column;
    errors = 0;
    if (arlen != 8'd1 || arsize != 3'd5 || arburst != 2'd1)
      fail($sformatf("AR id %0d addr %h: arlen %0d arsize %0d arburst %0d", arid, araddr, arlen, arsize, arburst));
    if (araddr[5:0] != 0)
      fail($sformatf("AR id %0d addr %h not 64-byte aligned", arid, araddr));
    if (frame_index < 0 || frame_index >= frame_count) begin
      fail($sformatf("AR id %0d addr %h while no pass runs", arid, araddr));
      return;
    end
    errors = frame_errors[frame_index];
    offset = araddr - frame_base[frame_index];
    units = offset[39:6];
    row = units / frame_stride[frame_index];
    column = units % frame_stride[frame_index];
    if (row >= 34'(frame_height_tiles[frame_index]) * 16 || column >= 34'(frame_width_tiles[frame_index])) begin
      fail($sformatf("AR id %0d addr %h outside the frame of pass %0d (row %0d, tile column %0d)",
                     arid, araddr, frame_index, row, column));
      return;
    end

    // Check that each slot is filled with 16 rows of one tile in order
    if (!fill_active[arid]) begin
      if (row[3:0] != 0)
        fail($sformatf("AR id %0d addr %h starts a fill at row %0d", arid, araddr, row));
      fill_active[arid] = 1;
      fill_column[arid] = column[7:0];
      fill_next_row[arid] = row[12:0] + 13'd1;
    end
    else begin
      if (column[7:0] != fill_column[arid] || row[12:0] != fill_next_row[arid])
        fail($sformatf("AR id %0d addr %h: row %0d column %0d, fill expects row %0d column %0d",
                       arid, araddr, row, column, fill_next_row[arid], fill_column[arid]));
      fill_next_row[arid] = row[12:0] + 13'd1;
    end
    if (row[3:0] == 4'd15)
      fill_active[arid] = 0;
  endtask

  // Pick the next beat to show
  task automatic choose_beat();
    int     candidates[$];
    logic [31:0] seen = 0;
    int     pick;
    burst_t entry;
    logic [1:0] response;
    logic [39:0] address;
    present_valid = 0;

    // Show a released error beat first
    if (release_count > 0) begin
      find_held(candidates);
      if (candidates.size() > 0) begin
        candidates = candidates[0:0];
        release_count--;
      end
    end
    if (candidates.size() == 0 && !quiet) begin
      if (workload_timing) begin
        if (bursts.size() > 0 && (bursts[0].beat || bursts[0].ready_cycle <= edge_cycle + 1) && !beat_held(bursts[0]))
          candidates.push_back(0);
      end
      else if (present_gap > 0) begin
        present_gap--;
      end
      else begin
        for (int i = 0; i < bursts.size(); i++) begin
          if (!seen[bursts[i].id]) begin
            seen[bursts[i].id] = 1;
            if ((bursts[i].beat || bursts[i].ready_cycle <= edge_cycle + 1) && !beat_held(bursts[i]))
              candidates.push_back(i);
          end
        end
        if (candidates.size() > 0 && random_below(100) < gap_percent) begin
          present_gap = random_below(4);
          candidates.delete();
        end
      end
    end
    if (candidates.size() == 0) begin
      rvalid_next = 0;
      if (!workload_timing) begin
        rid_next = next_random();
        rresp_next = next_random();
        rlast_next = next_random();
        for (int w = 0; w < 4; w++)
          rdata_next[64*w +: 64] = next_random();
      end
      return;
    end
    pick = candidates.size() == 1 ? candidates[0] : candidates[random_below(candidates.size())];
    entry = bursts[pick];
    present_valid = 1;
    present_id = entry.id;
    address = entry.addr + (entry.beat ? 40'd32 : 40'd0);
    response = beat_held(entry) ? release_response : shown_response(entry);
    rvalid_next = 1;
    rid_next = entry.id;
    rresp_next = response;
    rlast_next = entry.beat;
    for (int w = 0; w < 4; w++)
      rdata_next[64*w +: 64] = source_word(address + 40'(8 * w));
  endtask

  always @(posedge clk) begin
    edge_cycle = edge_cycle + 1;
    if (!aresetn) begin
      reset_edges++;
      bursts.delete();
      ar_waiting = 0;
      present_valid = 0;
      present_gap = 0;
      first_fill_id = -1;
      first_fill_open = 0;
      for (int i = 0; i < 32; i++)
        fill_active[i] = 0;
      arready_next = 0;
      rvalid_next = 0;
    end
    else begin
      reset_edges = 0;

      // Check that a waiting request holds
      if (ar_waiting && !(arvalid && arid == ar_waiting_id && araddr == ar_waiting_addr))
        fail($sformatf("AR id %0d addr %h changed or withdrawn before arready", ar_waiting_id, ar_waiting_addr));

      // Take a request
      if (arvalid && arready) begin
        burst_t entry;
        logic errors;
        check_request(errors);
        entry.id = arid;
        entry.addr = araddr;
        entry.errors = errors;
        entry.beat = 0;

        // Mark the bursts of the first fill after a reset
        if (first_fill_id < 0) begin
          first_fill_id = arid;
          first_fill_open = 1;
        end
        entry.first_fill = first_fill_open && arid == first_fill_id;
        if (entry.first_fill && !fill_active[arid])
          first_fill_open = 0;
        if (workload_timing)
          entry.ready_cycle = edge_cycle + 96;
        else if (random_below(100) < long_latency_percent)
          entry.ready_cycle = edge_cycle + 200 + random_below(300);
        else
          entry.ready_cycle = edge_cycle + latency_min + random_below(latency_span);
        bursts.push_back(entry);
        bursts_accepted++;
      end
      ar_waiting = arvalid && !arready;
      ar_waiting_id = arid;
      ar_waiting_addr = araddr;

      // Retire a beat
      if (rvalid && rready) begin
        int index;
        index = -1;
        for (int i = 0; i < bursts.size(); i++) begin
          if (bursts[i].id == present_id) begin
            index = i;
            break;
          end
        end
        beats_delivered++;
        if (rresp[1])
          error_beats++;
        if (rresp == 2'd3)
          decode_beats++;
        if (index < 0) begin
          fail("beat without a burst");
        end
        else if (bursts[index].beat) begin
          bursts.delete(index);
        end
        else begin
          bursts[index].beat = 1;
        end
        present_valid = 0;
      end

      // Hold a beat that was not taken, else pick the next
      if (!present_valid)
        choose_beat();

      if (workload_timing)
        arready_next = bursts.size() < outstanding_limit;
      else
        arready_next = bursts.size() < outstanding_limit && random_below(100) < ready_percent;
    end
  end

  always @(negedge clk) begin
    arready_drive <= arready_next;
    rvalid_drive <= rvalid_next;
    rid_drive <= rid_next;
    rdata_drive <= rdata_next;
    rresp_drive <= rresp_next;
    rlast_drive <= rlast_next;
  end

endmodule
