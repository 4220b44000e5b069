// Median replacement of a flagged centre and latency alignment for one lane.
module dpc_correct (
  input  logic        pclk,
  input  logic        cfg_correct_en,
  input  logic        detect_any,
  input  logic [11:0] detect_median,
  input  logic [11:0] detect_centre,
  input  logic        detect_flag,
  output logic        correct_done,       // flagged centre replaced, cycle k+13
  output logic        correct_failed,     // flagged centre without neighbours, cycle k+13
  output logic [11:0] correct_pix         // cycle k+15
);

  logic        replace;
  logic [11:0] stage1_pix;
  logic [11:0] stage2_pix;

  assign replace = cfg_correct_en & detect_flag & detect_any;

  // STAGE 1: replace
  always_ff @(posedge pclk) begin
    stage1_pix <= replace ? detect_median : detect_centre;
    correct_done <= replace;
    correct_failed <= cfg_correct_en & detect_flag & ~detect_any;
  end

  // STAGES 2 AND 3: alignment to the output register
  always_ff @(posedge pclk) begin
    stage2_pix <= stage1_pix;
    correct_pix <= stage2_pix;
  end

endmodule
