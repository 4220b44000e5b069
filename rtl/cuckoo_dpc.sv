// Defect-pixel and cluster correction engine.
module cuckoo_dpc #(
  parameter int INSERT_DEPTH = 32
) (
  input  logic        pclk,
  input  logic        prst_n,

  // Pixel input
  input  logic [47:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  // Pixel output
  output logic [47:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  // APB3
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS AND TEST
  logic prst_sync_n;
  logic pclk_srst_n;
  logic apb_rst_sync_n;
  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // The flow stitches the scan chains
  assign scan_out = 8'h00;

  dpc_reset_sync #(.ASYNC_ASSERT(1'b1)) u_prst_sync (
    .clk       (pclk),
    .rst_port_n(prst_n),
    .test_mode (test_mode),
    .rst_out_n (prst_sync_n)
  );

  dpc_reset_sync #(.ASYNC_ASSERT(1'b0)) u_prst_srst (
    .clk       (pclk),
    .rst_port_n(prst_n),
    .test_mode (test_mode),
    .rst_out_n (pclk_srst_n)
  );

  dpc_reset_sync #(.ASYNC_ASSERT(1'b1)) u_apb_rst_sync (
    .clk       (apb_clk),
    .rst_port_n(apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  // CONFIGURATION
  logic        cfg_map_enable;
  logic        cfg_list_enable;
  logic        cfg_detect_en;
  logic        cfg_correct_en;
  logic [11:0] cfg_thresh_hot;
  logic [11:0] cfg_thresh_cold;
  logic [2:0]  cfg_confirm_n;
  logic [11:0] cfg_frame_height;
  logic [9:0]  cfg_map_count;
  logic        frame_end_busy;

  // INPUT REGISTER (S1)
  logic        s1_valid;
  logic [47:0] s1_pix;
  logic [11:0] s1_row;
  logic [9:0]  s1_beat;
  logic        s1_first;
  logic        s1_last;
  logic        s1_virtual;
  logic        s1_row0_new;
  logic        s1_cut;
  logic        ev_sof;
  logic        ev_short_frame;
  logic        ev_framing_error;
  logic        ev_extra_row;
  logic        ev_frame_done;
  logic [15:0] line_period;

  dpc_input u_input (
    .pclk            (pclk),
    .prst_sync_n     (prst_sync_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .frame_height    (cfg_frame_height),
    .frame_end_busy  (frame_end_busy),
    .s1_valid        (s1_valid),
    .s1_pix          (s1_pix),
    .s1_row          (s1_row),
    .s1_beat         (s1_beat),
    .s1_first        (s1_first),
    .s1_last         (s1_last),
    .s1_virtual      (s1_virtual),
    .s1_row0_new     (s1_row0_new),
    .s1_cut          (s1_cut),
    .ev_sof          (ev_sof),
    .ev_short_frame  (ev_short_frame),
    .ev_framing_error(ev_framing_error),
    .ev_extra_row    (ev_extra_row),
    .ev_frame_done   (ev_frame_done),
    .line_period     (line_period)
  );

  // ORDERED MERGE
  logic        fifo_hold;
  logic        map_write_valid;
  logic [8:0]  map_write_addr;
  logic [23:0] map_write_data;
  logic        map_written;
  logic        list_request;
  logic        list_grant;
  logic        list_word_valid;
  logic [27:0] list_word;
  logic        list_exhausted;
  logic [3:0]  s3_flags;
  logic [3:0]  missed_count;
  logic [9:0]  missed_bulk;
  logic        drain_stop;
  logic        merge_drained;

  dpc_merge u_merge (
    .pclk           (pclk),
    .pclk_srst_n    (pclk_srst_n),
    .s1_valid       (s1_valid),
    .s1_virtual     (s1_virtual),
    .s1_row0_new    (s1_row0_new),
    .s1_row         (s1_row),
    .s1_beat        (s1_beat),
    .cfg_map_enable (cfg_map_enable),
    .cfg_list_enable(cfg_list_enable),
    .cfg_map_count  (cfg_map_count),
    .cfg_confirm_n  (cfg_confirm_n),
    .fifo_hold      (fifo_hold),
    .drain_stop     (drain_stop),
    .map_write_valid(map_write_valid),
    .map_write_addr (map_write_addr),
    .map_write_data (map_write_data),
    .map_written    (map_written),
    .list_request   (list_request),
    .list_grant     (list_grant),
    .list_word_valid(list_word_valid),
    .list_word      (list_word),
    .list_exhausted (list_exhausted),
    .s3_flags       (s3_flags),
    .missed_count   (missed_count),
    .missed_bulk    (missed_bulk),
    .drained        (merge_drained)
  );

  // LINE STORE (S3)
  logic        s3_valid;
  logic [11:0] s3_row;
  logic [9:0]  s3_beat;
  logic        s3_first;
  logic        s3_last;
  logic        s3_virtual;
  logic        s3_cut;
  logic [47:0] s3_pix0;
  logic [47:0] s3_pix1;
  logic [47:0] s3_pix2;
  logic [3:0]  s3_flag1;
  logic [3:0]  s3_flag2;

  dpc_linestore u_linestore (
    .pclk       (pclk),
    .prst_sync_n(prst_sync_n),
    .s1_valid   (s1_valid),
    .s1_pix     (s1_pix),
    .s1_row     (s1_row),
    .s1_beat    (s1_beat),
    .s1_first   (s1_first),
    .s1_last    (s1_last),
    .s1_virtual (s1_virtual),
    .s1_cut     (s1_cut),
    .s3_flags   (s3_flags),
    .s3_valid   (s3_valid),
    .s3_row     (s3_row),
    .s3_beat    (s3_beat),
    .s3_first   (s3_first),
    .s3_last    (s3_last),
    .s3_virtual (s3_virtual),
    .s3_cut     (s3_cut),
    .s3_pix0    (s3_pix0),
    .s3_pix1    (s3_pix1),
    .s3_pix2    (s3_pix2),
    .s3_flag1   (s3_flag1),
    .s3_flag2   (s3_flag2)
  );

  // WINDOW
  logic         w_valid;
  logic [11:0]  w_row;
  logic [9:0]   w_beat;
  logic         w_first;
  logic         w_last;
  logic [47:0]  w_centre;
  logic [383:0] w_neighbour;
  logic [31:0]  w_exclude;
  logic [3:0]   w_flag;

  dpc_window u_window (
    .pclk       (pclk),
    .prst_sync_n(prst_sync_n),
    .test_enable(test_enable),
    .s3_valid   (s3_valid),
    .s3_row     (s3_row),
    .s3_beat    (s3_beat),
    .s3_first   (s3_first),
    .s3_last    (s3_last),
    .s3_virtual (s3_virtual),
    .s3_cut     (s3_cut),
    .s3_pix0    (s3_pix0),
    .s3_pix1    (s3_pix1),
    .s3_pix2    (s3_pix2),
    .s3_flags   (s3_flags),
    .s3_flag1   (s3_flag1),
    .s3_flag2   (s3_flag2),
    .w_valid    (w_valid),
    .w_row      (w_row),
    .w_beat     (w_beat),
    .w_first    (w_first),
    .w_last     (w_last),
    .w_centre   (w_centre),
    .w_neighbour(w_neighbour),
    .w_exclude  (w_exclude),
    .w_flag     (w_flag)
  );

  // LANES
  logic [3:0]  det_hot;
  logic [3:0]  det_cold;
  logic [3:0]  det_flag;
  logic [3:0]  ev_detection;
  logic [3:0]  ev_corrected;
  logic [3:0]  ev_uncorrectable;
  logic [47:0] lane_pix;

  dpc_lane u_lane0 (
    .pclk            (pclk),
    .prst_sync_n     (prst_sync_n),
    .test_enable     (test_enable),
    .cfg_thresh_hot  (cfg_thresh_hot),
    .cfg_thresh_cold (cfg_thresh_cold),
    .cfg_detect_en   (cfg_detect_en),
    .cfg_correct_en  (cfg_correct_en),
    .w_valid         (w_valid),
    .w_centre        (w_centre[11:0]),
    .w_neighbour     (w_neighbour[95:0]),
    .w_exclude       (w_exclude[7:0]),
    .w_flag          (w_flag[0]),
    .det_hot         (det_hot[0]),
    .det_cold        (det_cold[0]),
    .det_flag        (det_flag[0]),
    .ev_detection    (ev_detection[0]),
    .ev_corrected    (ev_corrected[0]),
    .ev_uncorrectable(ev_uncorrectable[0]),
    .out_pix         (lane_pix[11:0])
  );

  dpc_lane u_lane1 (
    .pclk            (pclk),
    .prst_sync_n     (prst_sync_n),
    .test_enable     (test_enable),
    .cfg_thresh_hot  (cfg_thresh_hot),
    .cfg_thresh_cold (cfg_thresh_cold),
    .cfg_detect_en   (cfg_detect_en),
    .cfg_correct_en  (cfg_correct_en),
    .w_valid         (w_valid),
    .w_centre        (w_centre[23:12]),
    .w_neighbour     (w_neighbour[191:96]),
    .w_exclude       (w_exclude[15:8]),
    .w_flag          (w_flag[1]),
    .det_hot         (det_hot[1]),
    .det_cold        (det_cold[1]),
    .det_flag        (det_flag[1]),
    .ev_detection    (ev_detection[1]),
    .ev_corrected    (ev_corrected[1]),
    .ev_uncorrectable(ev_uncorrectable[1]),
    .out_pix         (lane_pix[23:12])
  );

  dpc_lane u_lane2 (
    .pclk            (pclk),
    .prst_sync_n     (prst_sync_n),
    .test_enable     (test_enable),
    .cfg_thresh_hot  (cfg_thresh_hot),
    .cfg_thresh_cold (cfg_thresh_cold),
    .cfg_detect_en   (cfg_detect_en),
    .cfg_correct_en  (cfg_correct_en),
    .w_valid         (w_valid),
    .w_centre        (w_centre[35:24]),
    .w_neighbour     (w_neighbour[287:192]),
    .w_exclude       (w_exclude[23:16]),
    .w_flag          (w_flag[2]),
    .det_hot         (det_hot[2]),
    .det_cold        (det_cold[2]),
    .det_flag        (det_flag[2]),
    .ev_detection    (ev_detection[2]),
    .ev_corrected    (ev_corrected[2]),
    .ev_uncorrectable(ev_uncorrectable[2]),
    .out_pix         (lane_pix[35:24])
  );

  dpc_lane u_lane3 (
    .pclk            (pclk),
    .prst_sync_n     (prst_sync_n),
    .test_enable     (test_enable),
    .cfg_thresh_hot  (cfg_thresh_hot),
    .cfg_thresh_cold (cfg_thresh_cold),
    .cfg_detect_en   (cfg_detect_en),
    .cfg_correct_en  (cfg_correct_en),
    .w_valid         (w_valid),
    .w_centre        (w_centre[47:36]),
    .w_neighbour     (w_neighbour[383:288]),
    .w_exclude       (w_exclude[31:24]),
    .w_flag          (w_flag[3]),
    .det_hot         (det_hot[3]),
    .det_cold        (det_cold[3]),
    .det_flag        (det_flag[3]),
    .ev_detection    (ev_detection[3]),
    .ev_corrected    (ev_corrected[3]),
    .ev_uncorrectable(ev_uncorrectable[3]),
    .out_pix         (lane_pix[47:36])
  );

  // OUTPUT
  logic        det_valid;
  logic [11:0] det_row;
  logic [9:0]  det_beat;
  logic        det_first;
  logic        det_last;

  dpc_output u_output (
    .pclk         (pclk),
    .prst_sync_n  (prst_sync_n),
    .w_valid      (w_valid),
    .w_row        (w_row),
    .w_beat       (w_beat),
    .w_first      (w_first),
    .w_last       (w_last),
    .lane_pix     (lane_pix),
    .det_valid    (det_valid),
    .det_row      (det_row),
    .det_beat     (det_beat),
    .det_first    (det_first),
    .det_last     (det_last),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast)
  );

  // TEMPORAL CONFIRMATION
  logic       table_swap;
  logic       table_discard;
  logic       end_drop;
  logic       insert_idle;
  logic [8:0] old_count;
  logic [8:0] write_count;
  logic [2:0] new_count;
  logic [2:0] promotion_count;
  logic [8:0] drop_count;
  logic [2:0] overflow_count;
  logic [2:0] table_full_count;

  dpc_confirm #(
    .INSERT_DEPTH(INSERT_DEPTH)
  ) u_confirm (
    .pclk            (pclk),
    .prst_sync_n     (prst_sync_n),
    .test_enable     (test_enable),
    .det_valid       (det_valid),
    .det_row         (det_row),
    .det_beat        (det_beat),
    .det_hot         (det_hot),
    .det_cold        (det_cold),
    .det_flag        (det_flag),
    .cfg_confirm_n   (cfg_confirm_n),
    .fifo_hold       (fifo_hold),
    .table_swap      (table_swap),
    .table_discard   (table_discard),
    .end_drop        (end_drop),
    .list_request    (list_request),
    .list_grant      (list_grant),
    .list_word_valid (list_word_valid),
    .list_word       (list_word),
    .list_exhausted  (list_exhausted),
    .insert_idle     (insert_idle),
    .old_count       (old_count),
    .write_count     (write_count),
    .new_count       (new_count),
    .promotion_count (promotion_count),
    .drop_count      (drop_count),
    .overflow_count  (overflow_count),
    .table_full_count(table_full_count)
  );

  // FRAME-END STEP AND CROSSINGS
  logic              pclk_alive;
  logic              apb_alive;
  logic              cfg_req;
  logic              cfg_ack;
  logic [3:0]        shadow_ctrl;
  logic [11:0]       shadow_thresh_hot;
  logic [11:0]       shadow_thresh_cold;
  logic [2:0]        shadow_confirm_n;
  logic [11:0]       shadow_frame_height;
  logic [9:0]        shadow_map_count;
  logic              count_req;
  logic              count_ack;
  logic [11:0][23:0] count_snapshot;
  logic [15:0]       frame_count_snapshot;
  logic [15:0]       line_period_snapshot;
  logic [8:0]        candidates_snapshot;
  logic              map_req;
  logic              map_ack;
  logic              map_ok;
  logic [8:0]        map_addr_held;
  logic [23:0]       map_data_held;

  dpc_frame u_frame (
    .pclk                (pclk),
    .prst_sync_n         (prst_sync_n),
    .test_enable         (test_enable),
    .ev_sof              (ev_sof),
    .ev_short_frame      (ev_short_frame),
    .ev_framing_error    (ev_framing_error),
    .ev_extra_row        (ev_extra_row),
    .ev_frame_done       (ev_frame_done),
    .line_period         (line_period),
    .frame_end_busy      (frame_end_busy),
    .detections          (ev_detection),
    .corrected           (ev_corrected),
    .uncorrectable       (ev_uncorrectable),
    .missed_count        (missed_count),
    .missed_bulk         (missed_bulk),
    .new_count           (new_count),
    .promotion_count     (promotion_count),
    .drop_count          (drop_count),
    .overflow_count      (overflow_count),
    .table_full_count    (table_full_count),
    .insert_idle         (insert_idle),
    .merge_drained       (merge_drained),
    .drain_stop          (drain_stop),
    .old_count           (old_count),
    .write_count         (write_count),
    .fifo_hold           (fifo_hold),
    .table_swap          (table_swap),
    .table_discard       (table_discard),
    .end_drop            (end_drop),
    .cfg_map_enable      (cfg_map_enable),
    .cfg_list_enable     (cfg_list_enable),
    .cfg_detect_en       (cfg_detect_en),
    .cfg_correct_en      (cfg_correct_en),
    .cfg_thresh_hot      (cfg_thresh_hot),
    .cfg_thresh_cold     (cfg_thresh_cold),
    .cfg_confirm_n       (cfg_confirm_n),
    .cfg_frame_height    (cfg_frame_height),
    .cfg_map_count       (cfg_map_count),
    .map_write_valid     (map_write_valid),
    .map_write_addr      (map_write_addr),
    .map_write_data      (map_write_data),
    .map_written         (map_written),
    .pclk_alive          (pclk_alive),
    .apb_alive           (apb_alive),
    .cfg_req             (cfg_req),
    .cfg_ack             (cfg_ack),
    .shadow_ctrl         (shadow_ctrl),
    .shadow_thresh_hot   (shadow_thresh_hot),
    .shadow_thresh_cold  (shadow_thresh_cold),
    .shadow_confirm_n    (shadow_confirm_n),
    .shadow_frame_height (shadow_frame_height),
    .shadow_map_count    (shadow_map_count),
    .count_req           (count_req),
    .count_ack           (count_ack),
    .count_snapshot      (count_snapshot),
    .frame_count_snapshot(frame_count_snapshot),
    .line_period_snapshot(line_period_snapshot),
    .candidates_snapshot (candidates_snapshot),
    .map_req             (map_req),
    .map_ack             (map_ack),
    .map_ok              (map_ok),
    .map_addr_held       (map_addr_held),
    .map_data_held       (map_data_held)
  );

  // APB REGISTERS
  dpc_regs #(
    .INSERT_DEPTH(INSERT_DEPTH)
  ) u_regs (
    .apb_clk             (apb_clk),
    .apb_rst_sync_n      (apb_rst_sync_n),
    .test_enable         (test_enable),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .apb_alive           (apb_alive),
    .pclk_alive          (pclk_alive),
    .map_in_use          (cfg_map_enable),
    .cfg_req             (cfg_req),
    .cfg_ack             (cfg_ack),
    .shadow_ctrl         (shadow_ctrl),
    .shadow_thresh_hot   (shadow_thresh_hot),
    .shadow_thresh_cold  (shadow_thresh_cold),
    .shadow_confirm_n    (shadow_confirm_n),
    .shadow_frame_height (shadow_frame_height),
    .shadow_map_count    (shadow_map_count),
    .count_req           (count_req),
    .count_ack           (count_ack),
    .count_snapshot      (count_snapshot),
    .frame_count_snapshot(frame_count_snapshot),
    .line_period_snapshot(line_period_snapshot),
    .candidates_snapshot (candidates_snapshot),
    .map_req             (map_req),
    .map_ack             (map_ack),
    .map_ok              (map_ok),
    .map_addr_held       (map_addr_held),
    .map_data_held       (map_data_held)
  );

endmodule
