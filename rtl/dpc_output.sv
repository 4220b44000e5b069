// Window position pipeline, detection results and the pixel output register.
module dpc_output (
  input  logic        pclk,
  input  logic        prst_sync_n,
  input  logic        w_valid,
  input  logic [11:0] w_row,
  input  logic [9:0]  w_beat,
  input  logic        w_first,
  input  logic        w_last,
  input  logic [47:0] lane_pix,           // cycle k+15
  output logic        det_valid,          // cycle k+12
  output logic [11:0] det_row,
  output logic [9:0]  det_beat,
  output logic        det_first,
  output logic        det_last,
  output logic [47:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast
);

  // POSITION PIPELINE: k+6 to k+12
  logic [6:0]       valid_early;
  logic [6:0][11:0] row_early;
  logic [6:0][9:0]  beat_early;
  logic [6:0]       first_early;
  logic [6:0]       last_early;

  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      valid_early <= 7'd0;
    end else begin
      valid_early <= {valid_early[5:0], w_valid};
    end
  end

  always_ff @(posedge pclk) begin
    row_early <= {row_early[5:0], w_row};
    beat_early <= {beat_early[5:0], w_beat};
    first_early <= {first_early[5:0], w_first};
    last_early <= {last_early[5:0], w_last};
  end

  assign det_valid = valid_early[6];
  assign det_row = row_early[6];
  assign det_beat = beat_early[6];
  assign det_first = first_early[6];
  assign det_last = last_early[6];

  // MARKER PIPELINE: k+13 to k+15
  logic [2:0] valid_late;
  logic [2:0] start_late;         // first beat of row 0
  logic [2:0] last_late;

  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      valid_late <= 3'd0;
      start_late <= 3'd0;
      last_late <= 3'd0;
    end else begin
      valid_late <= {valid_late[1:0], det_valid};
      start_late <= {start_late[1:0], det_valid & det_first & (det_row == 12'd0)};
      last_late <= {last_late[1:0], det_valid & det_last};
    end
  end

  // OUTPUT REGISTER: k+16
  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      m_axis_tdata <= 48'd0;
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      if (valid_late[2]) begin
        m_axis_tdata <= lane_pix;
      end
      m_axis_tvalid <= valid_late[2];
      m_axis_tuser <= start_late[2];
      m_axis_tlast <= last_late[2];
    end
  end

endmodule
