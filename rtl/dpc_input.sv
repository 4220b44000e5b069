// Pixel port register with row, beat and frame tracking.
module dpc_input (
  input  logic        pclk,
  input  logic        prst_sync_n,
  input  logic [47:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic [11:0] frame_height,
  input  logic        frame_end_busy,
  output logic        s1_valid,
  output logic [47:0] s1_pix,
  output logic [11:0] s1_row,
  output logic [9:0]  s1_beat,
  output logic        s1_first,
  output logic        s1_last,
  output logic        s1_virtual,
  output logic        s1_row0_new,
  output logic        s1_cut,          // virtual row ended by a start of frame
  output logic        ev_sof,
  output logic        ev_short_frame,
  output logic        ev_framing_error,
  output logic        ev_extra_row,
  output logic        ev_frame_done,
  output logic [15:0] line_period
);

  localparam logic [1:0] ACTIVE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] VIRTUAL = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  // STATE
  logic        synced;
  logic [1:0]  frame_state;
  logic        in_row;
  logic        skip_row;         // row beyond the frame height
  logic        gap_open;
  logic        row0_new;
  logic [11:0] row;              // row of the current or last received beat
  logic [9:0]  beat_count;       // index of the next beat inside a row
  logic [9:0]  virtual_beat;
  logic [9:0]  last_beat;        // last beat index of the previous processed row
  logic [15:0] period_count;     // cycles since the first beat of the row left the port, minus one
  logic        done_delay;

  // REGISTER DECODE
  // Everything here comes from registers, so that the late pixel inputs pass
  // only the few gates of the port decode below.
  logic        waiting;
  logic        accept_start;     // a beat with TUSER here starts a frame
  logic        accept_first;     // a first beat without TUSER here is a processed row
  logic        accept_inner;     // a beat here continues a processed row
  logic [9:0]  beat_index;
  logic        length_match;
  logic        virtual_last;
  logic        period_restart;   // the count starts again at this edge
  logic        period_reached;
  logic [11:0] height_minus_one;
  logic [11:0] row_next;
  logic        row_at_end;
  logic        row_next_at_end;
  logic        first_row_at_end;
  logic        length_check_first;
  logic        length_check_inner;

  assign waiting = (frame_state == WAIT) | (frame_state == VIRTUAL);
  assign accept_start = ~synced | ~in_row;
  assign accept_first = synced & ~in_row & (frame_state == ACTIVE);
  assign accept_inner = synced & in_row & ~skip_row;
  assign beat_index = in_row ? beat_count : 10'd0;
  assign length_match = beat_index == last_beat;
  assign virtual_last = virtual_beat == last_beat;
  assign period_restart = s1_valid & s1_first & ~s1_virtual;
  assign period_reached = (period_count >= line_period - 16'd1) & ~period_restart;
  assign height_minus_one = frame_height - 12'd1;
  assign row_next = row + 12'd1;
  assign row_at_end = row >= height_minus_one;
  assign row_next_at_end = row_next >= height_minus_one;
  assign first_row_at_end = height_minus_one == 12'd0;
  assign length_check_first = accept_first & ~length_match;
  assign length_check_inner = accept_inner & (row != 12'd0) & ~length_match;

  // PORT DECODE
  logic beat_in;
  logic start_frame;
  logic short_start;
  logic sof_row0_new;
  logic real_first;
  logic cut;
  logic processed;
  logic extra_row;
  logic last_row;
  logic virtual_issue;
  logic gap_error;
  logic length_error;

  assign beat_in = s_axis_tvalid;
  assign start_frame = beat_in & s_axis_tuser & accept_start;
  assign short_start = synced & ((frame_state != DONE) | frame_end_busy);
  assign sof_row0_new = short_start | (~synced & frame_end_busy);
  assign real_first = beat_in & ~s_axis_tuser & synced & ~in_row;
  assign cut = beat_in & s_axis_tuser & synced & ~in_row & waiting;
  assign extra_row = real_first & (frame_state != ACTIVE);
  assign processed = beat_in & ((s_axis_tuser & accept_start) | accept_first | accept_inner);
  // Beats of rows beyond the frame height are dropped, so the virtual row goes on beside them.
  assign virtual_issue = ~cut & ((frame_state == VIRTUAL) | ((frame_state == WAIT) & period_reached));
  assign gap_error = accept_inner & ~beat_in & ~gap_open;
  assign length_error = beat_in & s_axis_tlast & ((~s_axis_tuser & length_check_first) | length_check_inner);

  always_comb begin
    if (in_row) begin
      last_row = row_at_end;
    end else if (s_axis_tuser) begin
      last_row = first_row_at_end;
    end else begin
      last_row = row_next_at_end;
    end
  end

  // FRAME STATE
  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      synced <= 1'b0;
      frame_state <= DONE;
      in_row <= 1'b0;
      skip_row <= 1'b0;
      gap_open <= 1'b0;
      row0_new <= 1'b0;
      row <= 12'd0;
      beat_count <= 10'd0;
      virtual_beat <= 10'd0;
      last_beat <= 10'd0;
      period_count <= 16'd0;
      line_period <= 16'd1080;
    end else begin
      if (start_frame) begin
        synced <= 1'b1;
        row0_new <= sof_row0_new;
      end else if (real_first) begin
        row0_new <= 1'b0;
      end

      if (beat_in & (synced | s_axis_tuser)) begin
        in_row <= ~s_axis_tlast;
      end

      if (beat_in & ~in_row) begin
        skip_row <= synced & ~s_axis_tuser & (frame_state != ACTIVE);
      end

      gap_open <= synced & in_row & ~beat_in;

      if (beat_in & ~in_row & (s_axis_tuser | accept_first)) begin
        row <= s_axis_tuser ? 12'd0 : row_next;
      end

      // beat counters
      if (beat_in) begin
        beat_count <= s_axis_tlast ? 10'd0 : beat_index + 10'd1;
      end

      if (virtual_issue) begin
        virtual_beat <= virtual_last ? 10'd0 : virtual_beat + 10'd1;
      end else if (cut) begin
        virtual_beat <= 10'd0;
      end

      if (processed & s_axis_tlast) begin
        last_beat <= beat_index;
      end

      // line period, counted from the first beat of a row in S1
      if (period_restart) begin
        period_count <= 16'd1;
      end else if (period_count != 16'hFFFF) begin
        period_count <= period_count + 16'd1;
      end

      if (period_restart & (s1_row != 12'd0)) begin
        line_period <= period_count;
      end

      // frame progress
      if (processed & s_axis_tlast & last_row) begin
        frame_state <= WAIT;
      end else if (start_frame) begin
        frame_state <= ACTIVE;
      end else if (virtual_issue) begin
        frame_state <= virtual_last ? DONE : VIRTUAL;
      end
    end
  end

  // S1 CONTROL AND EVENTS
  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_virtual <= 1'b0;
      s1_row0_new <= 1'b0;
      s1_cut <= 1'b0;
      ev_sof <= 1'b0;
      ev_short_frame <= 1'b0;
      ev_framing_error <= 1'b0;
      ev_extra_row <= 1'b0;
      done_delay <= 1'b0;
      ev_frame_done <= 1'b0;
    end else begin
      s1_valid <= processed | virtual_issue;
      s1_first <= processed ? ~in_row : (virtual_beat == 10'd0);
      s1_last <= processed ? s_axis_tlast : virtual_last;
      s1_virtual <= virtual_issue;
      s1_row0_new <= processed & (start_frame ? sof_row0_new : (row0_new & in_row));
      s1_cut <= cut;
      ev_sof <= start_frame;
      ev_short_frame <= start_frame & short_start;
      ev_framing_error <= gap_error | length_error;
      ev_extra_row <= extra_row;
      done_delay <= virtual_issue & virtual_last;
      ev_frame_done <= done_delay;
    end
  end

  // S1 DATA
  always_ff @(posedge pclk) begin
    s1_pix <= s_axis_tdata;
    if (virtual_issue) begin
      s1_row <= row_next;
      s1_beat <= virtual_beat;
    end else begin
      s1_row <= in_row ? row : (s_axis_tuser ? 12'd0 : row_next);
      s1_beat <= beat_index;
    end
  end

endmodule
