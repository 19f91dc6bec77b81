// Output packer

module output_packer (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        pass_start,
  input  logic [1:0]  plane,
  input  logic [22:0] pass_samples,
  input  logic        in_valid,
  input  logic [9:0]  in_sample,
  output logic        issue_ready,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        pass_end
);

  // The buffer is four rows of one beat each
  wire  [3:0][5:0][9:0] buffer_sample;
  wire  [3:0]           row_clk;
  logic [3:0]           row_write;
  logic [3:0]           row_full;
  wire  [3:0]           row_first;
  wire  [3:0]           row_last;
  wire  [3:0][2:0]      row_count;

  logic [1:0]           write_row;
  logic [2:0]           write_lane;
  logic [1:0]           read_row;
  logic [4:0]           used;
  logic [4:0]           used_next;
  logic [4:0]           write_amount;
  logic [22:0]          remaining;
  logic                 first_pending;
  logic [1:0]           pass_plane;
  logic                 final_sample;

  logic                 beat_load;
  logic                 beat_accept;
  logic                 beat_clk;
  logic [5:0][9:0]      read_samples;
  logic [2:0]           read_count;
  logic [59:0]          beat_samples;
  logic [63:0]          row_beat;
  logic                 skid_valid;
  logic                 skid_clk;
  logic [63:0]          skid_data;

  assign final_sample = in_valid && (remaining == 23'd1);

  // Count the samples of the pass
  always_ff @(posedge clk) begin
    if (pass_start) begin
      remaining <= pass_samples;
      pass_plane <= plane;
    end else if (in_valid) begin
      remaining <= remaining - 23'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pending <= 1'b0;
    end else if (pass_start) begin
      first_pending <= 1'b1;
    end else if (in_valid) begin
      first_pending <= 1'b0;
    end
  end

  // Write the samples lane by lane
  always_ff @(posedge clk) begin
    if (rst) begin
      write_row <= '0;
      write_lane <= '0;
    end else if (in_valid) begin
      if (write_lane == 3'd5 || final_sample) begin
        write_lane <= '0;
        write_row <= write_row + 2'd1;
      end else begin
        write_lane <= write_lane + 3'd1;
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_row
    assign row_write[r] = in_valid && (write_row == 2'(r));

    clock_gate u_gate (
      .clk(clk),
      .enable(row_write[r]),
      .test_enable(test_enable),
      .gclk(row_clk[r])
    );

    logic [5:0][9:0] samples;
    logic            first;
    logic            last;
    logic [2:0]      count;

    always_ff @(posedge row_clk[r]) begin
      samples[write_lane] <= in_sample;
      if (write_lane == 3'd0) begin
        first <= first_pending;
      end
      last <= final_sample;
      count <= write_lane + 3'd1;
    end

    assign buffer_sample[r] = samples;
    assign row_first[r] = first;
    assign row_last[r] = last;
    assign row_count[r] = count;

    always_ff @(posedge clk) begin
      if (rst) begin
        row_full[r] <= 1'b0;
      end else if (row_write[r] && (write_lane == 3'd5 || final_sample)) begin
        row_full[r] <= 1'b1;
      end else if (beat_load && (read_row == 2'(r))) begin
        row_full[r] <= 1'b0;
      end
    end
  end

  // Load a beat from the oldest full row
  // The rows see only the registered ready of the skid entry, so out_ready reaches neither the row pointers
  // nor the count of used entries.
  assign beat_accept = out_valid && out_ready;
  assign beat_load = row_full[read_row] && !skid_valid;
  assign pass_end = beat_accept && out_data[60];

  assign read_samples = buffer_sample[read_row];
  assign read_count = row_count[read_row];

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      if (3'(lane) < read_count) begin
        beat_samples[lane * 10 +: 10] = read_samples[lane];
      end else begin
        beat_samples[lane * 10 +: 10] = '0;
      end
    end
  end

  assign row_beat = {pass_plane, row_first[read_row], row_last[read_row], beat_samples};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_row <= '0;
    end else if (beat_load) begin
      read_row <= read_row + 2'd1;
    end
  end

  // Hold a beat in the skid entry while the output waits
  // A beat that leaves the rows while out_valid is set and out_ready low waits here, and the output takes it
  // before any newer beat. out_ready selects only the next valid flags and whether out_data holds.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= out_ready ? skid_valid || beat_load : out_valid || beat_load;
      skid_valid <= !out_ready && out_valid && (skid_valid || beat_load);
    end
  end

  clock_gate u_gate_skid (
    .clk(clk),
    .enable(beat_load && out_valid),
    .test_enable(test_enable),
    .gclk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= row_beat;
  end

  clock_gate u_gate_beat (
    .clk(clk),
    .enable(beat_load || skid_valid),
    .test_enable(test_enable),
    .gclk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (out_ready || !out_valid) begin
      out_data <= skid_valid ? skid_data : row_beat;
    end
  end

  // Count used entries, the unused lanes of a short last row included
  always_comb begin
    write_amount = '0;
    if (in_valid) begin
      write_amount = final_sample ? 5'(3'd6 - write_lane) : 5'd1;
    end
  end

  assign used_next = used + write_amount - (beat_load ? 5'd6 : 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
      issue_ready <= 1'b0;
    end else begin
      used <= used_next;
      issue_ready <= used_next <= 5'd10;
    end
  end

endmodule
