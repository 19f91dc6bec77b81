// Ray generator

module ray_generator (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,
  input  logic               pass_start,
  input  logic [2:0]         face_id,
  input  logic [7:0]         face_tiles,
  input  logic [6:0]         col0,
  input  logic [6:0]         row0,
  input  logic [7:0]         cols,
  input  logic [7:0]         rows,
  output logic               out_valid,
  input  logic               out_ready,
  output logic signed [17:0] out_x,
  output logic signed [17:0] out_y,
  output logic signed [17:0] out_z
);

  logic               active;
  logic               advance;
  logic               issue;
  logic               last_sample;
  logic [6:0]         tile_col;
  logic [6:0]         tile_row;
  logic [6:0]         col_last;
  logic [6:0]         row_last;
  logic [3:0]         sample_col;
  logic [3:0]         sample_row;

  logic [2:0]         valid_stage;
  logic               index_clk;
  logic               centre_clk;
  logic               direction_clk;
  logic [10:0]        index_i;
  logic [10:0]        index_j;
  logic [11:0]        face_size;
  logic signed [12:0] coord_a;
  logic signed [12:0] coord_b;
  logic signed [12:0] coord_c;
  logic signed [12:0] dir_x;
  logic signed [12:0] dir_y;
  logic signed [12:0] dir_z;

  assign advance = !out_valid || out_ready;
  assign issue = advance && active;
  assign last_sample = (sample_col == 4'd15) && (sample_row == 4'd15)
                    && (tile_col == col_last) && (tile_row == row_last);

  // Walk the region tile by tile
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (pass_start) begin
      active <= 1'b1;
    end else if (issue && last_sample) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      tile_col <= col0;
      tile_row <= row0;
      col_last <= 7'(col0 + cols - 8'd1);
      row_last <= 7'(row0 + rows - 8'd1);
      sample_col <= '0;
      sample_row <= '0;
    end else if (issue) begin
      sample_col <= sample_col + 4'd1;
      if (sample_col == 4'd15) begin
        sample_row <= sample_row + 4'd1;
        if (sample_row == 4'd15) begin
          if (tile_col == col_last) begin
            tile_col <= col0;
            tile_row <= tile_row + 7'd1;
          end else begin
            tile_col <= tile_col + 7'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else if (advance) begin
      valid_stage <= {valid_stage[1:0], active};
    end
  end

  // Register the sample position
  clock_gate u_gate_index (
    .clk(clk),
    .enable(issue),
    .test_enable(test_enable),
    .gclk(index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_i <= {tile_col, sample_col};
    index_j <= {tile_row, sample_row};
  end

  // Centre the position on the face
  assign face_size = {face_tiles, 4'd0};

  clock_gate u_gate_centre (
    .clk(clk),
    .enable(advance & valid_stage[0]),
    .test_enable(test_enable),
    .gclk(centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    coord_a <= $signed({1'b0, index_i, 1'b1}) - $signed({1'b0, face_size});
    coord_b <= $signed({1'b0, index_j, 1'b1}) - $signed({1'b0, face_size});
    coord_c <= $signed({1'b0, face_size});
  end

  // Orient for the face
  always_comb begin
    case (face_id)
      3'd0: begin
        dir_x = coord_c;
        dir_y = coord_a;
        dir_z = -coord_b;
      end
      3'd1: begin
        dir_x = -coord_a;
        dir_y = coord_c;
        dir_z = -coord_b;
      end
      3'd2: begin
        dir_x = -coord_c;
        dir_y = -coord_a;
        dir_z = -coord_b;
      end
      3'd3: begin
        dir_x = coord_a;
        dir_y = -coord_c;
        dir_z = -coord_b;
      end
      3'd4: begin
        dir_x = coord_b;
        dir_y = coord_a;
        dir_z = coord_c;
      end
      default: begin
        dir_x = -coord_b;
        dir_y = coord_a;
        dir_z = -coord_c;
      end
    endcase
  end

  clock_gate u_gate_direction (
    .clk(clk),
    .enable(advance & valid_stage[1]),
    .test_enable(test_enable),
    .gclk(direction_clk)
  );

  always_ff @(posedge direction_clk) begin
    out_x <= {dir_x, 5'd0};
    out_y <= {dir_y, 5'd0};
    out_z <= {dir_z, 5'd0};
  end

  assign out_valid = valid_stage[2];

endmodule
