// Frame-end sequencer, configuration copy, per-frame counts and the pclk side of the crossings.
module dpc_frame (
  input  logic             pclk,
  input  logic             prst_sync_n,
  input  logic             test_enable,

  // Framing events from the input register
  input  logic             ev_sof,
  input  logic             ev_short_frame,
  input  logic             ev_framing_error,
  input  logic             ev_extra_row,
  input  logic             ev_frame_done,
  input  logic [15:0]      line_period,
  output logic             frame_end_busy,

  // Pixel-path events
  input  logic [3:0]       detections,
  input  logic [3:0]       corrected,
  input  logic [3:0]       uncorrectable,

  // Merge and confirmation events
  input  logic [3:0]       missed_count,
  input  logic [9:0]       missed_bulk,
  input  logic [2:0]       new_count,
  input  logic [2:0]       promotion_count,
  input  logic [8:0]       drop_count,
  input  logic [2:0]       overflow_count,
  input  logic [2:0]       table_full_count,

  // Confirmation control
  input  logic             insert_idle,
  input  logic             merge_drained,
  output logic             drain_stop,
  input  logic [8:0]       old_count,
  input  logic [8:0]       write_count,
  output logic             fifo_hold,
  output logic             table_swap,
  output logic             table_discard,
  output logic             end_drop,

  // Configuration copy
  output logic             cfg_map_enable,
  output logic             cfg_list_enable,
  output logic             cfg_detect_en,
  output logic             cfg_correct_en,
  output logic [11:0]      cfg_thresh_hot,
  output logic [11:0]      cfg_thresh_cold,
  output logic [2:0]       cfg_confirm_n,
  output logic [11:0]      cfg_frame_height,
  output logic [9:0]       cfg_map_count,

  // Map words to the merge
  output logic             map_write_valid,
  output logic [8:0]       map_write_addr,
  output logic [23:0]      map_write_data,
  input  logic             map_written,

  // Crossings with the APB side
  output logic             pclk_alive,
  input  logic             apb_alive,
  output logic             cfg_req,
  input  logic             cfg_ack,
  input  logic [3:0]       shadow_ctrl,
  input  logic [11:0]      shadow_thresh_hot,
  input  logic [11:0]      shadow_thresh_cold,
  input  logic [2:0]       shadow_confirm_n,
  input  logic [11:0]      shadow_frame_height,
  input  logic [9:0]       shadow_map_count,
  output logic             count_req,
  input  logic             count_ack,
  output logic [11:0][23:0] count_snapshot,
  output logic [15:0]      frame_count_snapshot,
  output logic [15:0]      line_period_snapshot,
  output logic [8:0]       candidates_snapshot,
  input  logic             map_req,
  output logic             map_ack,
  output logic             map_ok,
  input  logic [8:0]       map_addr_held,
  input  logic [23:0]      map_data_held
);

  // SYNCHRONIZERS
  logic apb_alive_sync;
  logic cfg_ack_sync;
  logic count_ack_sync;
  logic map_req_sync;

  dpc_sync #(.WIDTH(4)) u_sync (
    .clk  (pclk),
    .rst_n(prst_sync_n),
    .in   ({apb_alive, cfg_ack, count_ack, map_req}),
    .out  ({apb_alive_sync, cfg_ack_sync, count_ack_sync, map_req_sync})
  );

  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      pclk_alive <= 1'b0;
    end else begin
      pclk_alive <= 1'b1;
    end
  end

  // FRAME-END SEQUENCER
  typedef enum logic [3:0] {
    IDLE_WAIT,
    RUN,
    DRAIN_WAIT,
    SHORT_WAIT,
    END_DROP,
    DROP_ADD,
    DROP_SETTLE,
    CAPTURE,
    SWAP,
    CONFIG_ACK_LOW,
    CONFIG_REQUEST,
    CONFIG_APPLY,
    HOLD,
    REFILL
  } step_state_t;

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_NORMAL,
    STEP_SHORT
  } step_kind_t;

  step_state_t state;
  step_kind_t  kind;
  logic        started;
  logic        done_pending;             // frame events met during an idle step
  logic        short_pending;
  logic        frame_end_was_busy;   // frame_end_busy one cycle ago
  logic [7:0]  idle_timer;
  logic [5:0]  wait_timer;
  logic [5:0]  config_timer;
  logic        config_load;
  logic        config_apply;
  logic        config_changed;
  logic        config_timeout;
  logic        capture;
  step_state_t after_step;
  step_state_t config_exit;

  // The shadow is loaded as a whole first. The fields that steer the prefetch FIFOs are applied one
  // cycle later, together with the hold when they change, so the merge and the confirmation never
  // see them change while their FIFOs run. The comparison uses pclk registers only.
  logic       loaded_map_enable;
  logic       loaded_list_enable;
  logic [9:0] loaded_map_count;
  logic [2:0] loaded_confirm_n;

  assign config_changed = loaded_map_enable != cfg_map_enable
                          || loaded_list_enable != cfg_list_enable
                          || loaded_map_count != cfg_map_count
                          || loaded_confirm_n != cfg_confirm_n;

  assign config_timeout = config_timer == 6'd63;
  assign config_load = state == CONFIG_REQUEST && cfg_ack_sync;
  assign config_apply = state == CONFIG_APPLY && (fifo_hold || config_changed);
  assign capture = state == CAPTURE;

  always_comb begin
    if (started || ev_sof) begin
      after_step = RUN;
    end else begin
      after_step = IDLE_WAIT;
    end
    if (fifo_hold) begin
      config_exit = HOLD;
    end else begin
      config_exit = after_step;
    end
  end

  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      state <= IDLE_WAIT;
      kind <= STEP_IDLE;
      started <= 1'b0;
      done_pending <= 1'b0;
      short_pending <= 1'b0;
      idle_timer <= '0;
      wait_timer <= '0;
      config_timer <= '0;
      fifo_hold <= 1'b0;
      table_swap <= 1'b0;
      table_discard <= 1'b0;
      end_drop <= 1'b0;
      cfg_req <= 1'b0;
      frame_end_busy <= 1'b0;
      frame_end_was_busy <= 1'b0;
    end else begin
      frame_end_was_busy <= frame_end_busy;
      idle_timer <= idle_timer + 8'd1;
      // Saturates, so a wait that reached its end stays there
      if (wait_timer != 6'd63) begin
        wait_timer <= wait_timer + 6'd1;
      end
      config_timer <= config_timer + 6'd1;
      table_swap <= 1'b0;
      table_discard <= 1'b0;
      end_drop <= 1'b0;
      if (ev_sof) begin
        started <= 1'b1;
      end
      if (state != RUN && kind == STEP_IDLE) begin
        if (ev_frame_done) begin
          done_pending <= 1'b1;
        end
        if (ev_short_frame) begin
          short_pending <= 1'b1;
        end
      end
      case (state)
        IDLE_WAIT: begin
          if (started || ev_sof) begin
            state <= RUN;
          end else if (idle_timer == 8'd0) begin
            kind <= STEP_IDLE;
            config_timer <= '0;
            state <= CONFIG_ACK_LOW;
          end
        end
        RUN: begin
          done_pending <= 1'b0;
          short_pending <= 1'b0;
          if (ev_frame_done || done_pending) begin
            kind <= STEP_NORMAL;
            frame_end_busy <= 1'b1;
            wait_timer <= '0;
            state <= DRAIN_WAIT;
          // A short frame registered in a step's last busy cycle arrives after the
          // return to RUN; it belongs to that step and starts no second one (test frame_end).
          end else if ((ev_short_frame && !frame_end_was_busy) || short_pending) begin
            kind <= STEP_SHORT;
            frame_end_busy <= 1'b1;
            wait_timer <= '0;
            state <= SHORT_WAIT;
          end
        end
        // The last centre row reaches the confirmation about a dozen cycles after the input register.
        // The wait ends by the 63rd cycle, as the vertical-blanking table has it, drained or not.
        DRAIN_WAIT: begin
          if (wait_timer >= 6'd16 && insert_idle && (merge_drained || wait_timer == 6'd63)) begin
            end_drop <= 1'b1;
            state <= END_DROP;
          end
        end
        SHORT_WAIT: begin
          if (wait_timer >= 6'd24) begin
            state <= CAPTURE;
          end
        end
        END_DROP: begin
          state <= DROP_ADD;
        end
        // The end drops pass the confirmation's and the counters' input registers first
        DROP_ADD: begin
          state <= DROP_SETTLE;
        end
        DROP_SETTLE: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          fifo_hold <= 1'b1;
          state <= SWAP;
        end
        SWAP: begin
          if (kind == STEP_NORMAL) begin
            table_swap <= 1'b1;
          end else begin
            table_discard <= 1'b1;
          end
          config_timer <= '0;
          state <= CONFIG_ACK_LOW;
        end
        // A new request waits for the previous acknowledge to fall
        CONFIG_ACK_LOW: begin
          if (!apb_alive_sync || config_timeout) begin
            wait_timer <= '0;
            state <= config_exit;
          end else if (!cfg_ack_sync) begin
            cfg_req <= 1'b1;
            state <= CONFIG_REQUEST;
          end
        end
        CONFIG_REQUEST: begin
          if (cfg_ack_sync) begin
            cfg_req <= 1'b0;
            state <= CONFIG_APPLY;
          end else if (config_timeout) begin
            cfg_req <= 1'b0;
            wait_timer <= '0;
            state <= config_exit;
          end
        end
        CONFIG_APPLY: begin
          wait_timer <= '0;
          if (config_changed) begin
            fifo_hold <= 1'b1;
            state <= HOLD;
          end else begin
            state <= config_exit;
          end
        end
        // Reads still in flight land while the FIFOs are held empty
        HOLD: begin
          if (wait_timer >= 6'd3) begin
            fifo_hold <= 1'b0;
            wait_timer <= '0;
            state <= REFILL;
          end
        end
        REFILL: begin
          if (wait_timer >= 6'd31) begin
            frame_end_busy <= 1'b0;
            state <= after_step;
          end
        end
        default: begin
          state <= after_step;
        end
      endcase
    end
  end

  // DRAIN STOP
  // The merge counts its drain up to the cycle before this rises, the 62nd cycle of the normal
  // wait or the 21st of the short one, so that the last counts reach the counters before the
  // capture.
  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      drain_stop <= 1'b0;
    end else if (state == CAPTURE) begin
      drain_stop <= 1'b0;
    end else if ((state == DRAIN_WAIT && wait_timer >= 6'd62)
                 || (state == SHORT_WAIT && wait_timer >= 6'd21)) begin
      drain_stop <= 1'b1;
    end
  end

  // CONFIGURATION COPY AND SNAPSHOT BANK
  logic bank_clock;
  logic count_load;

  assign count_load = capture && !count_req && !count_ack_sync;

  dpc_clock_gate u_bank_gate (
    .clk        (pclk),
    .enable     (config_load || config_apply || count_load || !prst_sync_n),
    .test_enable(test_enable),
    .gated_clk  (bank_clock)
  );

  always_ff @(posedge bank_clock or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      loaded_map_enable <= 1'b0;
      loaded_list_enable <= 1'b0;
      loaded_map_count <= '0;
      loaded_confirm_n <= 3'd3;
      cfg_detect_en <= 1'b0;
      cfg_correct_en <= 1'b0;
      cfg_thresh_hot <= 12'h080;
      cfg_thresh_cold <= 12'h080;
      cfg_frame_height <= 12'hC00;
    end else if (config_load) begin
      loaded_map_enable <= shadow_ctrl[0];
      loaded_list_enable <= shadow_ctrl[1];
      loaded_map_count <= shadow_map_count;
      loaded_confirm_n <= shadow_confirm_n;
      cfg_detect_en <= shadow_ctrl[2];
      cfg_correct_en <= shadow_ctrl[3];
      cfg_thresh_hot <= shadow_thresh_hot;
      cfg_thresh_cold <= shadow_thresh_cold;
      cfg_frame_height <= shadow_frame_height;
    end
  end

  always_ff @(posedge bank_clock or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      cfg_map_enable <= 1'b0;
      cfg_list_enable <= 1'b0;
      cfg_map_count <= '0;
      cfg_confirm_n <= 3'd3;
    end else if (config_apply) begin
      cfg_map_enable <= loaded_map_enable;
      cfg_list_enable <= loaded_list_enable;
      cfg_map_count <= loaded_map_count;
      cfg_confirm_n <= loaded_confirm_n;
    end
  end

  // PER-FRAME COUNTS
  function automatic logic [2:0] ones(input logic [3:0] value);
    ones = 3'(value[0]) + 3'(value[1]) + 3'(value[2]) + 3'(value[3]);
  endfunction

  logic [11:0][9:0]  increment;
  logic [11:0][23:0] counter;
  logic [15:0]       frame_count;

  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      increment <= '0;
    end else begin
      increment[0] <= 10'(ones(detections));
      increment[1] <= 10'(new_count);
      increment[2] <= 10'(promotion_count);
      increment[3] <= 10'(drop_count);
      increment[4] <= 10'(overflow_count);
      increment[5] <= 10'(table_full_count);
      increment[6] <= 10'(missed_count) + missed_bulk;
      increment[7] <= 10'(ones(corrected));
      increment[8] <= 10'(ones(uncorrectable));
      increment[9] <= 10'(ev_framing_error);
      increment[10] <= 10'(ev_short_frame);
      increment[11] <= 10'(ev_extra_row);
    end
  end

  // A capture takes the totals so far and starts the next frame with this cycle's events
  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      counter <= '0;
      frame_count <= '0;
    end else begin
      for (int i = 0; i < 12; i++) begin
        if (capture) begin
          counter[i] <= 24'(increment[i]);
        end else begin
          counter[i] <= counter[i] + 24'(increment[i]);
        end
      end
      if (capture) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  always_ff @(posedge bank_clock) begin
    if (count_load) begin
      count_snapshot <= counter;
      frame_count_snapshot <= frame_count + 16'd1;
      line_period_snapshot <= line_period;
      candidates_snapshot <= (kind == STEP_NORMAL) ? write_count : old_count;
    end
  end

  // COUNT CROSSING
  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      count_req <= 1'b0;
    end else if (count_load) begin
      count_req <= 1'b1;
    end else if (count_ack_sync) begin
      count_req <= 1'b0;
    end
  end

  // MAP-LOAD CROSSING
  // A word is acknowledged as written only once the merge holds it in its access registers, so an
  // acknowledge never reports a write that a pclk reset cut off.
  logic map_req_seen;
  logic map_rise;
  logic map_accept;
  logic map_waiting;

  assign map_rise = map_req_sync && !map_req_seen;
  assign map_accept = map_rise && !cfg_map_enable;

  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      map_req_seen <= 1'b0;
      map_ack <= 1'b0;
      map_write_valid <= 1'b0;
      map_waiting <= 1'b0;
    end else begin
      map_req_seen <= map_req_sync;
      map_write_valid <= map_accept;
      if (map_accept) begin
        map_waiting <= 1'b1;
      end else if (map_written) begin
        map_waiting <= 1'b0;
      end
      if ((map_rise && cfg_map_enable) || (map_waiting && map_written)) begin
        map_ack <= 1'b1;
      end else if (!map_req_sync && !map_waiting) begin
        map_ack <= 1'b0;
      end
    end
  end

  // Result travels with the acknowledge and is held without reset
  always_ff @(posedge pclk) begin
    if (map_rise) begin
      map_ok <= !cfg_map_enable;
    end
  end

  assign map_write_addr = map_addr_held;
  assign map_write_data = map_data_held;

endmodule
