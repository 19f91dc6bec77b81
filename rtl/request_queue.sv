// Request queue

module request_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        win_valid,
  output logic        win_ready,
  input  logic [4:0]  win_slot_tl,
  input  logic [4:0]  win_slot_tr,
  input  logic [4:0]  win_slot_bl,
  input  logic [4:0]  win_slot_br,
  input  logic [5:0]  win_col,
  input  logic [3:0]  win_row_base,
  input  logic [2:0]  win_row_mode,
  input  logic [5:0]  win_fx,
  input  logic [5:0]  win_fy,
  input  logic [31:0] slot_filling,
  input  logic        issue_ready,
  input  logic        hold_issue,
  output logic        issue_valid,
  output logic [4:0]  slot_tl,
  output logic [4:0]  slot_tr,
  output logic [4:0]  slot_bl,
  output logic [4:0]  slot_br,
  output logic [5:0]  col,
  output logic [3:0]  row_base,
  output logic [2:0]  row_mode,
  output logic [5:0]  fx,
  output logic [5:0]  fy,
  output logic        pop_valid,
  output logic [7:0]  pop_sequence
);

  localparam int DEPTH = 128;
  localparam int GROUP = 8;
  localparam int GROUPS = DEPTH / GROUP;
  localparam int WIDTH = 45;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] write_entry;
  logic [6:0]       write_index;
  logic [6:0]       read_index;
  logic [7:0]       count;
  logic             head_valid;
  logic             head_load;
  logic [WIDTH-1:0] head;

  assign write_entry = {win_slot_tl, win_slot_tr, win_slot_bl, win_slot_br, win_col, win_row_base,
                        win_row_mode, win_fx, win_fy};

  // Write entries, eight to a clock gate
  // A write into a group shifts the group by one place, so its flops need no hold multiplexers. Entry j of
  // the group then sits at place (writes into the group - 1 - j) mod 8, newest at place 0.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic             group_clk;
    logic [WIDTH-1:0] place [GROUP];

    clock_gate u_group_gate (
      .clk(clk),
      .enable(win_valid && write_index[6:3] == 4'(g)),
      .test_enable(test_enable),
      .gclk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      place[0] <= write_entry;
      for (int p = 1; p < GROUP; p++) begin
        place[p] <= place[p - 1];
      end
    end

    for (genvar p = 0; p < GROUP; p++) begin : g_place
      assign entry[g * GROUP + p] = place[p];
    end
  end

  // Track the place of the head entry
  // The place is registered, with both outcomes of the pop worked out ahead, to keep the write index off the
  // path into the head register.
  logic [6:0] write_next;
  logic [6:0] read_next;
  logic [2:0] read_place;
  logic [2:0] place_after_pop;
  logic [2:0] place_after_hold;

  function automatic logic [2:0] place_of(input logic [6:0] write_at, input logic [6:0] read_at);
    logic [2:0] group_writes;
    group_writes = write_at[6:3] == read_at[6:3] ? write_at[2:0] : 3'd0;
    place_of = group_writes - 3'd1 - read_at[2:0];
  endfunction

  assign write_next = write_index + 7'(win_valid);
  assign read_next = read_index + 7'd1;
  assign place_after_pop = place_of(write_next, read_next);
  assign place_after_hold = place_of(write_next, read_index);

  // Count entries
  // win_ready leaves room for the window in the write register and one more leaving the address unit.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 7'd0;
      read_index <= 7'd0;
      read_place <= 3'd7;
      count <= 8'd0;
      win_ready <= 1'b0;
    end else begin
      write_index <= write_next;
      if (head_load) begin
        read_index <= read_next;
        read_place <= place_after_pop;
      end else begin
        read_place <= place_after_hold;
      end
      count <= count + 8'(win_valid) - 8'(head_load);
      win_ready <= count + 8'(win_valid) <= 8'd126;
    end
  end

  // Issue the head once its tiles are filled
  logic blocked;
  logic head_clk;

  assign {slot_tl, slot_tr, slot_bl, slot_br, col, row_base, row_mode, fx, fy} = head;
  assign blocked = slot_filling[slot_tl] || slot_filling[slot_tr] || slot_filling[slot_bl] || slot_filling[slot_br];
  assign issue_valid = head_valid && !blocked && issue_ready && !hold_issue;
  assign head_load = count != 8'd0 && (!head_valid || issue_valid);

  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(test_enable),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= entry[{read_index[6:3], read_place}];
  end

  // Report the sequence number of each issued window
  logic [7:0] issue_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      pop_valid <= 1'b0;
      issue_count <= 8'd0;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (issue_valid) begin
        head_valid <= 1'b0;
      end
      pop_valid <= issue_valid;
      if (issue_valid) begin
        issue_count <= issue_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      pop_sequence <= issue_count;
    end
  end

endmodule
