// One lane of rank order, detection and correction behind its own clock gate.
module dpc_lane (
  input  logic        pclk,
  input  logic        prst_sync_n,
  input  logic        test_enable,
  input  logic [11:0] cfg_thresh_hot,
  input  logic [11:0] cfg_thresh_cold,
  input  logic        cfg_detect_en,
  input  logic        cfg_correct_en,
  input  logic        w_valid,
  input  logic [11:0] w_centre,
  input  logic [95:0] w_neighbour,
  input  logic [7:0]  w_exclude,
  input  logic        w_flag,
  output logic        det_hot,            // cycle k+12
  output logic        det_cold,
  output logic        det_flag,
  output logic        ev_detection,
  output logic        ev_corrected,       // cycle k+13
  output logic        ev_uncorrectable,
  output logic [11:0] out_pix             // cycle k+15
);

  // VALID PIPELINE
  // valid[i] covers the stage registers of cycle k+6+i.
  logic [8:0] valid;

  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      valid <= 9'd0;
    end else begin
      valid <= {valid[7:0], w_valid};
    end
  end

  // CLOCK GATE
  logic gated_clock;

  dpc_clock_gate u_gate (
    .clk         (pclk),
    .enable      (w_valid | (valid != 9'd0)),
    .test_enable (test_enable),
    .gated_clk   (gated_clock)
  );

  // RANK ORDER: k+6 to k+11
  logic [3:0]  rank_count;
  logic [11:0] rank_low;
  logic [11:0] rank_high;
  logic [11:0] rank_median;
  logic [11:0] rank_centre;
  logic        rank_flag;

  dpc_rank u_rank (
    .pclk         (gated_clock),
    .in_centre    (w_centre),
    .in_neighbour (w_neighbour),
    .in_exclude   (w_exclude),
    .in_flag      (w_flag),
    .rank_count   (rank_count),
    .rank_low     (rank_low),
    .rank_high    (rank_high),
    .rank_median  (rank_median),
    .rank_centre  (rank_centre),
    .rank_flag    (rank_flag)
  );

  // DETECT: k+12
  logic        detect_hot;
  logic        detect_cold;
  logic        detect_any;
  logic [11:0] detect_median;
  logic [11:0] detect_centre;
  logic        detect_flag;

  dpc_detect u_detect (
    .pclk            (gated_clock),
    .cfg_thresh_hot  (cfg_thresh_hot),
    .cfg_thresh_cold (cfg_thresh_cold),
    .cfg_detect_en   (cfg_detect_en),
    .rank_count      (rank_count),
    .rank_low        (rank_low),
    .rank_high       (rank_high),
    .rank_median     (rank_median),
    .rank_centre     (rank_centre),
    .rank_flag       (rank_flag),
    .detect_hot      (detect_hot),
    .detect_cold     (detect_cold),
    .detect_any      (detect_any),
    .detect_median   (detect_median),
    .detect_centre   (detect_centre),
    .detect_flag     (detect_flag)
  );

  // CORRECT: k+13 to k+15
  logic correct_done;
  logic correct_failed;

  dpc_correct u_correct (
    .pclk           (gated_clock),
    .cfg_correct_en (cfg_correct_en),
    .detect_any     (detect_any),
    .detect_median  (detect_median),
    .detect_centre  (detect_centre),
    .detect_flag    (detect_flag),
    .correct_done   (correct_done),
    .correct_failed (correct_failed),
    .correct_pix    (out_pix)
  );

  // QUALIFIED RESULTS
  assign det_hot = valid[6] & detect_hot;
  assign det_cold = valid[6] & detect_cold;
  assign det_flag = valid[6] & detect_flag;
  assign ev_detection = det_hot | det_cold;
  assign ev_corrected = valid[7] & correct_done;
  assign ev_uncorrectable = valid[7] & correct_failed;

endmodule
