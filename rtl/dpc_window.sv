// Look-ahead column and 3x3 window register for the four lanes.
module dpc_window (
  input  logic         pclk,
  input  logic         prst_sync_n,
  input  logic         test_enable,
  input  logic         s3_valid,
  input  logic [11:0]  s3_row,
  input  logic [9:0]   s3_beat,
  input  logic         s3_first,
  input  logic         s3_last,
  input  logic         s3_virtual,
  input  logic         s3_cut,
  input  logic [47:0]  s3_pix0,
  input  logic [47:0]  s3_pix1,
  input  logic [47:0]  s3_pix2,
  input  logic [3:0]   s3_flags,
  input  logic [3:0]   s3_flag1,
  input  logic [3:0]   s3_flag2,
  output logic         w_valid,
  output logic [11:0]  w_row,          // centre row
  output logic [9:0]   w_beat,
  output logic         w_first,
  output logic         w_last,
  output logic [47:0]  w_centre,
  output logic [383:0] w_neighbour,    // lane l, neighbour i at [96l+12i +: 12]
  output logic [31:0]  w_exclude,      // lane l, neighbour i at [8l+i]
  output logic [3:0]   w_flag          // centre merge flag
);

  // LOOK-AHEAD COLUMN
  logic        look_valid;
  logic [11:0] look_row;
  logic [9:0]  look_beat;
  logic        look_first;
  logic        look_last;
  logic        look_virtual;
  logic [47:0] look_pix0;
  logic [47:0] look_pix1;
  logic [47:0] look_pix2;
  logic [3:0]  look_flag0;
  logic [3:0]  look_flag1;
  logic [3:0]  look_flag2;

  // lane 3 of the previous column
  logic [11:0] left_pix0;
  logic [11:0] left_pix1;
  logic [11:0] left_pix2;
  logic        left_flag0;
  logic        left_flag1;
  logic        left_flag2;

  // CLOCK GATE
  logic gated_clock;

  dpc_clock_gate u_gate (
    .clk         (pclk),
    .enable      (s3_valid | look_valid),
    .test_enable (test_enable),
    .gated_clk   (gated_clock)
  );

  // The column waits for the next column of its row, except the last one,
  // which fires one cycle after it arrives. A cut row fires at once as last.
  logic fire;
  logic right_outside;
  logic centre_exists;

  assign fire = look_valid & (look_last | s3_valid | s3_cut);
  assign right_outside = look_last | s3_cut;
  assign centre_exists = look_virtual | (look_row != 12'd0);

  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      look_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      look_valid <= s3_valid | (look_valid & ~fire);
      w_valid <= fire & centre_exists;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (s3_valid) begin
      look_row <= s3_row;
      look_beat <= s3_beat;
      look_first <= s3_first;
      look_last <= s3_last;
      look_virtual <= s3_virtual;
      look_pix0 <= s3_pix0;
      look_pix1 <= s3_pix1;
      look_pix2 <= s3_pix2;
      look_flag0 <= s3_flags;
      look_flag1 <= s3_flag1;
      look_flag2 <= s3_flag2;
    end
    if (fire) begin
      left_pix0 <= look_pix0[47:36];
      left_pix1 <= look_pix1[47:36];
      left_pix2 <= look_pix2[47:36];
      left_flag0 <= look_flag0[3];
      left_flag1 <= look_flag1[3];
      left_flag2 <= look_flag2[3];
    end
  end

  // NEIGHBOURHOOD
  // Rows: 2 = top (y-2), 1 = centre (y-1), 0 = bottom (y). Columns span one
  // pixel left of lane 0 to one pixel right of lane 3.
  logic [5:0][11:0] span_pix0;
  logic [5:0][11:0] span_pix1;
  logic [5:0][11:0] span_pix2;
  logic [5:0]       span_flag0;
  logic [5:0]       span_flag1;
  logic [5:0]       span_flag2;
  logic [5:0]       column_outside;
  logic             top_outside;
  logic             bottom_outside;

  assign span_pix0 = {s3_pix0[11:0], look_pix0, left_pix0};
  assign span_pix1 = {s3_pix1[11:0], look_pix1, left_pix1};
  assign span_pix2 = {s3_pix2[11:0], look_pix2, left_pix2};
  assign span_flag0 = {s3_flags[0], look_flag0, left_flag0};
  assign span_flag1 = {s3_flag1[0], look_flag1, left_flag1};
  assign span_flag2 = {s3_flag2[0], look_flag2, left_flag2};
  assign column_outside = {right_outside, 4'b0000, look_first};
  assign top_outside = look_row == 12'd1;
  assign bottom_outside = look_virtual;

  // Excluded values are forced to zero so that an unwritten line-store word
  // never reaches the sorter as an unknown.
  logic [383:0] neighbour_next;
  logic [31:0]  exclude_next;
  logic [47:0]  centre_next;
  logic [3:0]   flag_next;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int side = 0; side < 3; side++) begin
        exclude_next[8 * lane + side] = top_outside | column_outside[lane + side] | span_flag2[lane + side];
        exclude_next[8 * lane + 5 + side] = bottom_outside | column_outside[lane + side] | span_flag0[lane + side];
        neighbour_next[96 * lane + 12 * side +: 12] = exclude_next[8 * lane + side] ? 12'd0 : span_pix2[lane + side];
        neighbour_next[96 * lane + 12 * (5 + side) +: 12] = exclude_next[8 * lane + 5 + side] ? 12'd0 : span_pix0[lane + side];
      end
      exclude_next[8 * lane + 3] = column_outside[lane] | span_flag1[lane];
      exclude_next[8 * lane + 4] = column_outside[lane + 2] | span_flag1[lane + 2];
      neighbour_next[96 * lane + 36 +: 12] = exclude_next[8 * lane + 3] ? 12'd0 : span_pix1[lane];
      neighbour_next[96 * lane + 48 +: 12] = exclude_next[8 * lane + 4] ? 12'd0 : span_pix1[lane + 2];
      centre_next[12 * lane +: 12] = span_pix1[lane + 1];
      flag_next[lane] = span_flag1[lane + 1];
    end
  end

  // WINDOW REGISTER
  always_ff @(posedge gated_clock) begin
    w_row <= look_row - 12'd1;
    w_beat <= look_beat;
    w_first <= look_first;
    w_last <= right_outside;
    w_centre <= centre_next;
    w_neighbour <= neighbour_next;
    w_exclude <= exclude_next;
    w_flag <= flag_next;
  end

endmodule
