// Outlier test of one lane's centre against its ranked neighbours.
module dpc_detect (
  input  logic        pclk,
  input  logic [11:0] cfg_thresh_hot,
  input  logic [11:0] cfg_thresh_cold,
  input  logic        cfg_detect_en,
  input  logic [3:0]  rank_count,
  input  logic [11:0] rank_low,
  input  logic [11:0] rank_high,
  input  logic [11:0] rank_median,
  input  logic [11:0] rank_centre,
  input  logic        rank_flag,
  output logic        detect_hot,
  output logic        detect_cold,
  output logic        detect_any,       // at least one unexcluded neighbour
  output logic [11:0] detect_median,
  output logic [11:0] detect_centre,
  output logic        detect_flag
);

  // MARGINS
  // Each test is written as one three-operand sum, so that synthesis can
  // build it as a carry-save row and a single carry chain.
  logic signed [13:0] hot_margin;    // c - v[n-2] - thresh_hot
  logic signed [13:0] cold_margin;   // v[1] - thresh_cold - c
  logic               enable;

  assign hot_margin = $signed({2'b00, rank_centre}) - $signed({2'b00, rank_high}) - $signed({2'b00, cfg_thresh_hot});
  assign cold_margin = $signed({2'b00, rank_low}) - $signed({2'b00, cfg_thresh_cold}) - $signed({2'b00, rank_centre});
  assign enable = cfg_detect_en & (rank_count >= 4'd2);

  // COMPARE
  always_ff @(posedge pclk) begin
    detect_hot <= enable & (hot_margin > 14'sd0);
    detect_cold <= enable & (cold_margin > 14'sd0);
    detect_any <= rank_count != 4'd0;
    detect_median <= rank_median;
    detect_centre <= rank_centre;
    detect_flag <= rank_flag;
  end

endmodule
