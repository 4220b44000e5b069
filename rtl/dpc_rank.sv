// Rank order of the unexcluded neighbours of one lane.
module dpc_rank (
  input  logic        pclk,
  input  logic [11:0] in_centre,
  input  logic [95:0] in_neighbour,
  input  logic [7:0]  in_exclude,
  input  logic        in_flag,
  output logic [3:0]  rank_count,       // n, unexcluded neighbours
  output logic [11:0] rank_low,         // v[1]
  output logic [11:0] rank_high,        // v[n-2]
  output logic [11:0] rank_median,      // v[(n-1)/2]
  output logic [11:0] rank_centre,
  output logic        rank_flag
);

  // The keys carry the exclusion bit on top, so excluded neighbours sort
  // above every value and v[0..n-1] are the unexcluded values in order.
  // Batcher odd-even merge sort, 19 exchanges in six levels, one level per
  // stage.
  function automatic logic [25:0] exchange(input logic [12:0] first, input logic [12:0] second);
    if (first > second) begin
      exchange = {first, second};
    end else begin
      exchange = {second, first};
    end
  endfunction

  // STAGE 1: level 1, count
  logic [7:0][12:0] keys_in;
  logic [7:0][12:0] level1;
  logic [3:0]       count_in;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      keys_in[i] = {in_exclude[i], in_neighbour[12 * i +: 12]};
    end
    count_in = 4'd0;
    for (int i = 0; i < 8; i++) begin
      count_in = count_in + {3'd0, ~in_exclude[i]};
    end
  end

  assign {level1[1], level1[0]} = exchange(keys_in[0], keys_in[1]);
  assign {level1[3], level1[2]} = exchange(keys_in[2], keys_in[3]);
  assign {level1[5], level1[4]} = exchange(keys_in[4], keys_in[5]);
  assign {level1[7], level1[6]} = exchange(keys_in[6], keys_in[7]);

  logic [7:0][12:0] stage1_keys;
  logic [3:0]       stage1_count;
  logic [11:0]      stage1_centre;
  logic             stage1_flag;

  always_ff @(posedge pclk) begin
    stage1_keys <= level1;
    stage1_count <= count_in;
    stage1_centre <= in_centre;
    stage1_flag <= in_flag;
  end

  // STAGE 2: level 2
  logic [7:0][12:0] level2;

  assign {level2[2], level2[0]} = exchange(stage1_keys[0], stage1_keys[2]);
  assign {level2[3], level2[1]} = exchange(stage1_keys[1], stage1_keys[3]);
  assign {level2[6], level2[4]} = exchange(stage1_keys[4], stage1_keys[6]);
  assign {level2[7], level2[5]} = exchange(stage1_keys[5], stage1_keys[7]);

  logic [7:0][12:0] stage2_keys;
  logic [3:0]       stage2_count;
  logic [11:0]      stage2_centre;
  logic             stage2_flag;

  always_ff @(posedge pclk) begin
    stage2_keys <= level2;
    stage2_count <= stage1_count;
    stage2_centre <= stage1_centre;
    stage2_flag <= stage1_flag;
  end

  // STAGE 3: level 3
  logic [7:0][12:0] level3;

  assign level3[0] = stage2_keys[0];
  assign {level3[2], level3[1]} = exchange(stage2_keys[1], stage2_keys[2]);
  assign level3[3] = stage2_keys[3];
  assign level3[4] = stage2_keys[4];
  assign {level3[6], level3[5]} = exchange(stage2_keys[5], stage2_keys[6]);
  assign level3[7] = stage2_keys[7];

  logic [7:0][12:0] stage3_keys;
  logic [3:0]       stage3_count;
  logic [11:0]      stage3_centre;
  logic             stage3_flag;

  always_ff @(posedge pclk) begin
    stage3_keys <= level3;
    stage3_count <= stage2_count;
    stage3_centre <= stage2_centre;
    stage3_flag <= stage2_flag;
  end

  // STAGE 4: level 4
  // The largest key is never selected, so the last exchange keeps only its
  // lower output.
  logic [6:0][12:0] level4;

  assign {level4[4], level4[0]} = exchange(stage3_keys[0], stage3_keys[4]);
  assign {level4[5], level4[1]} = exchange(stage3_keys[1], stage3_keys[5]);
  assign {level4[6], level4[2]} = exchange(stage3_keys[2], stage3_keys[6]);
  assign level4[3] = (stage3_keys[3] > stage3_keys[7]) ? stage3_keys[7] : stage3_keys[3];

  logic [6:0][12:0] stage4_keys;
  logic [3:0]       stage4_count;
  logic [11:0]      stage4_centre;
  logic             stage4_flag;

  always_ff @(posedge pclk) begin
    stage4_keys <= level4;
    stage4_count <= stage3_count;
    stage4_centre <= stage3_centre;
    stage4_flag <= stage3_flag;
  end

  // STAGE 5: level 5
  logic [6:0][12:0] level5;

  assign level5[0] = stage4_keys[0];
  assign level5[1] = stage4_keys[1];
  assign {level5[4], level5[2]} = exchange(stage4_keys[2], stage4_keys[4]);
  assign {level5[5], level5[3]} = exchange(stage4_keys[3], stage4_keys[5]);
  assign level5[6] = stage4_keys[6];

  logic [6:0][12:0] stage5_keys;
  logic [3:0]       stage5_count;
  logic [11:0]      stage5_centre;
  logic             stage5_flag;

  always_ff @(posedge pclk) begin
    stage5_keys <= level5;
    stage5_count <= stage4_count;
    stage5_centre <= stage4_centre;
    stage5_flag <= stage4_flag;
  end

  // STAGE 6: level 6, select by count
  logic [6:0][12:0] level6;
  logic [6:0][11:0] sorted;
  logic [11:0]      high_select;
  logic [11:0]      median_select;

  assign level6[0] = stage5_keys[0];
  assign {level6[2], level6[1]} = exchange(stage5_keys[1], stage5_keys[2]);
  assign {level6[4], level6[3]} = exchange(stage5_keys[3], stage5_keys[4]);
  assign {level6[6], level6[5]} = exchange(stage5_keys[5], stage5_keys[6]);

  assign sorted[0] = level6[0][11:0];
  assign sorted[1] = level6[1][11:0];
  assign sorted[2] = level6[2][11:0];
  assign sorted[3] = level6[3][11:0];
  assign sorted[4] = level6[4][11:0];
  assign sorted[5] = level6[5][11:0];
  assign sorted[6] = level6[6][11:0];

  always_comb begin
    case (stage5_count)
      4'd3: high_select = sorted[1];
      4'd4: high_select = sorted[2];
      4'd5: high_select = sorted[3];
      4'd6: high_select = sorted[4];
      4'd7: high_select = sorted[5];
      4'd8: high_select = sorted[6];
      default: high_select = sorted[0];
    endcase
    case (stage5_count)
      4'd3, 4'd4: median_select = sorted[1];
      4'd5, 4'd6: median_select = sorted[2];
      4'd7, 4'd8: median_select = sorted[3];
      default: median_select = sorted[0];
    endcase
  end

  always_ff @(posedge pclk) begin
    rank_count <= stage5_count;
    rank_low <= sorted[1];
    rank_high <= high_select;
    rank_median <= median_select;
    rank_centre <= stage5_centre;
    rank_flag <= stage5_flag;
  end

endmodule
