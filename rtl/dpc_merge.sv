// Ordered merge of each beat with the static map and the confirmed list.
module dpc_merge (
  input  logic        pclk,
  input  logic        pclk_srst_n,

  // Input register (S1)
  input  logic        s1_valid,
  input  logic        s1_virtual,
  input  logic        s1_row0_new,
  input  logic [11:0] s1_row,
  input  logic [9:0]  s1_beat,

  // Configuration
  input  logic        cfg_map_enable,
  input  logic        cfg_list_enable,
  input  logic [9:0]  cfg_map_count,
  input  logic [2:0]  cfg_confirm_n,
  input  logic        fifo_hold,
  input  logic        drain_stop,

  // Map load
  input  logic        map_write_valid,
  input  logic [8:0]  map_write_addr,
  input  logic [23:0] map_write_data,
  output logic        map_written,

  // Confirmed list from the candidate table
  output logic        list_request,
  input  logic        list_grant,
  input  logic        list_word_valid,
  input  logic [27:0] list_word,
  input  logic        list_exhausted,

  // Results
  output logic [3:0]  s3_flags,
  output logic [3:0]  missed_count,
  output logic [9:0]  missed_bulk,
  output logic        drained
);

  // Every register here resets synchronously, so the static-map pins only move on a clock edge.

  // INPUT CAPTURE
  logic        beat_valid;
  logic        beat_row0_new;
  logic        short_start;
  logic [11:0] beat_row;
  logic [9:0]  beat_index;
  logic        hold;
  logic        map_enable;
  logic        list_enable;
  logic [9:0]  map_count;
  logic [2:0]  confirm_n;
  logic        write_pending;
  logic [8:0]  write_addr;
  logic [23:0] write_data;

  always_ff @(posedge pclk) begin
    if (!pclk_srst_n) begin
      beat_valid <= 1'b0;
      beat_row0_new <= 1'b0;
      beat_row <= '0;
      beat_index <= '0;
      hold <= 1'b1;
      map_enable <= 1'b0;
      list_enable <= 1'b0;
      map_count <= '0;
      confirm_n <= 3'd3;
      write_pending <= 1'b0;
    end else begin
      beat_valid <= s1_valid && !s1_virtual && !s1_row0_new;
      beat_row0_new <= s1_valid && s1_row0_new;
      beat_row <= s1_row;
      beat_index <= s1_beat;
      hold <= fifo_hold;
      map_enable <= cfg_map_enable;
      list_enable <= cfg_list_enable;
      map_count <= cfg_map_count;
      confirm_n <= cfg_confirm_n;
      write_pending <= map_write_valid;
    end
  end

  // Held map word
  always_ff @(posedge pclk) begin
    if (map_write_valid) begin
      write_addr <= map_write_addr;
      write_data <= map_write_data;
    end
  end

  // DRAIN
  // After a real beat the lists retire against it in every cycle without a beat. An entry up to
  // that beat's last pixel still in a FIFO would be behind the next beat, so this counts it earlier
  // in the same frame; after the frame's last real beat it counts the frame's tail. The frame-end
  // step stops it (drain_stop) early enough for its counts to reach the count capture.
  logic [11:0]      last_row;
  logic [9:0]       last_index;
  logic             drain_armed;      // a real beat since the last hold
  logic             beat_exempt;      // that beat's frame followed an early start of frame
  logic             beat_exempt_next;
  logic             drain_cycle;
  logic             compare_enable;
  logic [11:0]      compare_row;
  logic [9:0]       compare_index;
  logic             search_on;        // the static map's tail is being counted by search
  logic             search_start;
  logic             search_exempt;
  logic             search_counted;
  logic             search_done;
  logic [9:0]       search_base;      // index of the oldest static entry not yet retired
  logic [9:0]       search_lower;
  logic [1:0]       search_want;
  logic [1:0]       search_busy;
  logic [1:0]       probe_issue;
  logic [1:0]       probe_1;
  logic [1:0]       probe_2;
  logic [1:0]       probe_3;
  logic [1:0][9:0]  search_lo;
  logic [1:0][9:0]  search_hi;
  logic [1:0][9:0]  search_mid;
  logic [1:0][9:0]  probe_mid;
  logic [1:0][21:0] search_key;

  always_ff @(posedge pclk) begin
    if (!pclk_srst_n || hold) begin
      drain_armed <= 1'b0;
    end else if (beat_valid) begin
      drain_armed <= 1'b1;
    end
  end

  assign beat_exempt_next = beat_valid ? (short_start && beat_row != 12'd0) : beat_exempt;

  always_ff @(posedge pclk) begin
    if (beat_valid) begin
      last_row <= beat_row;
      last_index <= beat_index;
    end
    beat_exempt <= beat_exempt_next;
  end

  assign drain_cycle = drain_armed && !beat_valid && !hold && !drain_stop;
  assign compare_enable = (beat_valid && !hold) || drain_cycle;
  assign compare_row = beat_valid ? beat_row : last_row;
  assign compare_index = beat_valid ? beat_index : last_index;

  // HEAD COMPARE
  logic [3:0][23:0] static_head;
  logic [3:0]       static_head_valid;
  logic [3:0]       static_retire_mask;
  logic [3:0]       static_behind_mask;
  logic [3:0]       static_at_mask;
  logic [2:0]       static_retire;
  logic [3:0][23:0] list_head;
  logic [3:0]       list_head_valid;
  logic [3:0]       list_retire_mask;
  logic [3:0]       list_behind_mask;
  logic [3:0]       list_at_mask;
  logic [2:0]       list_retire;

  dpc_head_compare u_static_compare (
    .enable      (compare_enable && !search_on),
    .beat_row    (compare_row),
    .beat_index  (compare_index),
    .head        (static_head),
    .head_valid  (static_head_valid),
    .retire_mask (static_retire_mask),
    .behind_mask (static_behind_mask),
    .at_mask     (static_at_mask),
    .retire_count(static_retire)
  );

  dpc_head_compare u_list_compare (
    .enable      (compare_enable),
    .beat_row    (compare_row),
    .beat_index  (compare_index),
    .head        (list_head),
    .head_valid  (list_head_valid),
    .retire_mask (list_retire_mask),
    .behind_mask (list_behind_mask),
    .at_mask     (list_at_mask),
    .retire_count(list_retire)
  );

  // Lane flags and misses
  logic [3:0] flags;
  logic [3:0] missed;

  logic [3:0][3:0] static_lane;
  logic [3:0][3:0] list_lane;

  for (genvar i = 0; i < 4; i++) begin : g_lane_decode
    logic [23:0] static_entry;
    logic [23:0] list_entry;
    assign static_entry = static_head[i];
    assign list_entry = list_head[i];
    assign static_lane[i] = static_at_mask[i] ? 4'(1 << static_entry[1:0]) : 4'h0;
    assign list_lane[i] = list_at_mask[i] ? 4'(1 << list_entry[1:0]) : 4'h0;
  end

  assign flags = drain_cycle ? 4'h0
                 : static_lane[0] | static_lane[1] | static_lane[2] | static_lane[3]
                   | list_lane[0] | list_lane[1] | list_lane[2] | list_lane[3];

  // After an early start of frame, row 0 passes without merge, so its entries retire uncounted at
  // row 1. A drain that the next early start of frame meets still counts its own frame's row 0.
  always_ff @(posedge pclk) begin
    if (!pclk_srst_n) begin
      short_start <= 1'b0;
    end else if (beat_row0_new) begin
      short_start <= 1'b1;
    end else if (beat_valid && beat_row == 12'd0) begin
      short_start <= 1'b0;
    end
  end

  logic [3:0] static_counted;
  logic [3:0] list_counted;
  logic       row0_exempt;

  assign row0_exempt = drain_cycle ? beat_exempt : short_start;

  for (genvar i = 0; i < 4; i++) begin : g_counted
    logic [23:0] static_entry;
    logic [23:0] list_entry;
    assign static_entry = static_head[i];
    assign list_entry = list_head[i];
    logic        static_lost;
    logic        list_lost;
    assign static_lost = drain_cycle ? static_retire_mask[i] : static_behind_mask[i];
    assign list_lost = drain_cycle ? list_retire_mask[i] : list_behind_mask[i];
    assign static_counted[i] = static_lost && !(row0_exempt && static_entry[23:12] == 12'd0);
    assign list_counted[i] = list_lost && !(row0_exempt && list_entry[23:12] == 12'd0);
  end

  always_comb begin
    missed = '0;
    for (int i = 0; i < 4; i++) begin
      missed = missed + 4'(static_counted[i]) + 4'(list_counted[i]);
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_srst_n) begin
      s3_flags <= '0;
      missed_count <= '0;
    end else begin
      s3_flags <= flags;
      missed_count <= missed;
    end
  end

  // STATIC MAP FETCH
  logic [9:0]  static_pointer;
  logic [3:0]  static_slots;
  logic [9:0]  static_limit;
  logic        static_more;
  logic        static_issue;
  logic        static_read_1;
  logic        static_read_2;
  logic        static_read_3;
  logic [23:0] static_read_data;
  logic        map_csb0;
  logic        map_web0;
  logic [8:0]  map_addr0;
  logic [31:0] map_din0;
  logic [31:0] map_dout0;
  logic [31:0] map_dout1;

  assign static_limit = map_count[9] ? 10'd512 : map_count;
  assign static_more = map_enable && static_pointer < static_limit;
  assign static_issue = static_more && !hold && !write_pending && !search_on
                        && (static_slots < 4'd12 || static_retire != 3'd0);

  always_ff @(posedge pclk) begin
    if (!pclk_srst_n || hold) begin
      static_pointer <= '0;
      static_slots <= '0;
      static_read_1 <= 1'b0;
      static_read_2 <= 1'b0;
      static_read_3 <= 1'b0;
    end else begin
      static_pointer <= static_pointer + 10'(static_issue);
      static_slots <= static_slots - 4'(static_retire) + 4'(static_issue);
      static_read_1 <= static_issue;
      static_read_2 <= static_read_1;
      static_read_3 <= static_read_2;
    end
  end

  // Read data is valid after the falling edge and is captured here
  always_ff @(posedge pclk) begin
    if (static_read_2 || probe_2 != 2'b00) begin
      static_read_data <= map_dout0[23:0];
    end
  end

  // The macro takes a write one edge after it enters the access registers, and the synchronous
  // reset cannot act before that edge, so the acknowledge may be raised from here.
  always_ff @(posedge pclk) begin
    if (!pclk_srst_n) begin
      map_written <= 1'b0;
    end else begin
      map_written <= write_pending;
    end
  end

  // Static-map access registers
  always_ff @(posedge pclk) begin
    if (!pclk_srst_n) begin
      map_csb0 <= 1'b1;
      map_web0 <= 1'b1;
      map_addr0 <= '0;
      map_din0 <= '0;
    end else if (write_pending) begin
      map_csb0 <= 1'b0;
      map_web0 <= 1'b0;
      map_addr0 <= write_addr;
      map_din0 <= {8'h00, write_data};
    end else if (static_issue) begin
      map_csb0 <= 1'b0;
      map_web0 <= 1'b1;
      map_addr0 <= static_pointer[8:0];
    end else if (probe_issue != 2'b00) begin
      map_csb0 <= 1'b0;
      map_web0 <= 1'b1;
      map_addr0 <= probe_issue[0] ? probe_mid[0][8:0] : probe_mid[1][8:0];
    end else begin
      map_csb0 <= 1'b1;
      map_web0 <= 1'b1;
    end
  end

  dpc_sram_512x32 u_map (
    .clk0  (pclk),
    .csb0  (map_csb0),
    .web0  (map_web0),
    .wmask0(4'hF),
    .addr0 (map_addr0),
    .din0  (map_din0),
    .dout0 (map_dout0),
    .clk1  (pclk),
    .csb1  (1'b1),
    .addr1 (9'd0),
    .dout1 (map_dout1)
  );

  dpc_prefetch_fifo #(
    .WIDTH     (24),
    .SYNC_RESET(1'b1)
  ) u_static_fifo (
    .clk       (pclk),
    .rst_n     (pclk_srst_n),
    .clear     (hold),
    .retire    (static_retire),
    .push      (static_read_3 && !hold),
    .push_data (static_read_data),
    .head      (static_head),
    .head_valid(static_head_valid)
  );

  // STATIC-MAP TAIL
  // At a virtual beat the static map's entries from the oldest one not yet retired up to the frame's
  // last pixel are counted at once. The map is in raster order, so their number comes from a binary
  // search for the first entry beyond the last pixel; after an early start of frame a second search
  // finds the first entry beyond row 0, whose entries are not counted. The fetch and the static
  // compare stop meanwhile. A probe reads port 0 and takes four cycles, and ten probes cover 512
  // entries, so both searches end within 44 cycles of the virtual beat unless map writes delay them.
  assign search_start = (drain_armed || beat_valid) && !search_on && !hold && !drain_stop
                        && s1_valid && s1_virtual;
  assign search_key[0] = {last_row, last_index};
  assign search_key[1] = {12'd0, 10'h3FF};

  for (genvar i = 0; i < 2; i++) begin : g_search
    logic [10:0] sum;
    assign sum = 11'(search_lo[i]) + 11'(search_hi[i]);
    assign probe_mid[i] = sum[10:1];
    assign search_want[i] = search_on && !search_counted && search_lo[i] != search_hi[i]
                            && !search_busy[i] && (i == 0 || search_exempt);
  end

  assign probe_issue[0] = search_want[0] && !write_pending && !drain_stop;
  assign probe_issue[1] = search_want[1] && !search_want[0] && !write_pending && !drain_stop;
  assign search_done = search_on && !search_counted && search_busy == 2'b00
                       && search_lo[0] == search_hi[0]
                       && (!search_exempt || search_lo[1] == search_hi[1]);
  assign search_lower = search_exempt ? search_lo[1] : search_base;

  always_ff @(posedge pclk) begin
    if (!pclk_srst_n || hold) begin
      search_on <= 1'b0;
      search_counted <= 1'b0;
      search_busy <= '0;
      probe_1 <= '0;
      probe_2 <= '0;
      probe_3 <= '0;
      missed_bulk <= '0;
    end else begin
      probe_1 <= probe_issue;
      probe_2 <= probe_1;
      probe_3 <= probe_2;
      missed_bulk <= '0;
      if (search_start) begin
        search_on <= 1'b1;
      end
      for (int i = 0; i < 2; i++) begin
        if (probe_issue[i]) begin
          search_busy[i] <= 1'b1;
        end else if (probe_3[i]) begin
          search_busy[i] <= 1'b0;
        end
      end
      if (search_done && !drain_stop) begin
        search_counted <= 1'b1;
        missed_bulk <= (search_lo[0] > search_lower) ? search_lo[0] - search_lower : 10'd0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (search_start) begin
      search_exempt <= beat_exempt_next;
      search_base <= static_pointer - 10'(static_slots) + 10'(static_retire);
      for (int i = 0; i < 2; i++) begin
        search_lo[i] <= static_pointer - 10'(static_slots) + 10'(static_retire);
        search_hi[i] <= map_enable ? static_limit
                        : static_pointer - 10'(static_slots) + 10'(static_retire);
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (probe_issue[i]) begin
          search_mid[i] <= probe_mid[i];
        end
        if (probe_3[i]) begin
          if (static_read_data[23:2] > search_key[i]) begin
            search_hi[i] <= search_mid[i];
          end else begin
            search_lo[i] <= search_mid[i] + 10'd1;
          end
        end
      end
    end
  end

  // CONFIRMED LIST FETCH
  logic [3:0] list_slots;
  logic [2:0] list_threshold;
  logic       list_keep;

  assign list_threshold = (confirm_n == 3'd0) ? 3'd1 : confirm_n;
  assign list_keep = list_word[27:25] >= list_threshold;
  assign list_request = list_enable && !hold && (list_slots < 4'd12 || list_retire != 3'd0);

  always_ff @(posedge pclk) begin
    if (!pclk_srst_n || hold) begin
      list_slots <= '0;
    end else begin
      list_slots <= list_slots - 4'(list_retire) + 4'(list_grant)
                    - 4'(list_word_valid && !list_keep);
    end
  end

  dpc_prefetch_fifo #(
    .WIDTH     (24),
    .SYNC_RESET(1'b1)
  ) u_list_fifo (
    .clk       (pclk),
    .rst_n     (pclk_srst_n),
    .clear     (hold),
    .retire    (list_retire),
    .push      (list_word_valid && list_keep && !hold),
    .push_data (list_word[23:0]),
    .head      (list_head),
    .head_valid(list_head_valid)
  );

  // DRAIN DONE
  // A list is done when its head lies beyond the last pixel, or when it holds and awaits nothing;
  // the static map also when its search has counted its tail.
  logic static_done;
  logic list_done;

  assign static_done = search_on ? search_counted
                       : (static_head_valid[0] && static_head[0][23:2] > {last_row, last_index})
                         || (static_slots == 4'd0 && !static_more);
  assign list_done = (list_head_valid[0] && list_head[0][23:2] > {last_row, last_index})
                     || (list_slots == 4'd0 && (!list_enable || list_exhausted));

  always_ff @(posedge pclk) begin
    if (!pclk_srst_n) begin
      drained <= 1'b1;
    end else begin
      drained <= !drain_armed || (static_done && list_done);
    end
  end

endmodule
