// Temporal confirmation of detections against the old candidate list.
module dpc_confirm #(
  parameter int INSERT_DEPTH = 40
) (
  input  logic        pclk,
  input  logic        prst_sync_n,
  input  logic        test_enable,

  // Detections of one centre beat (S12)
  input  logic        det_valid,
  input  logic [11:0] det_row,
  input  logic [9:0]  det_beat,
  input  logic [3:0]  det_hot,
  input  logic [3:0]  det_cold,
  input  logic [3:0]  det_flag,

  // Configuration and frame-end control
  input  logic [2:0]  cfg_confirm_n,
  input  logic        fifo_hold,
  input  logic        table_swap,
  input  logic        table_discard,
  input  logic        end_drop,

  // Confirmed-list reads for the merge
  input  logic        list_request,
  output logic        list_grant,
  output logic        list_word_valid,
  output logic [27:0] list_word,
  output logic        list_exhausted,

  // Status
  output logic        insert_idle,
  output logic [8:0]  old_count,
  output logic [8:0]  write_count,

  // Events of one cycle
  output logic [2:0]  new_count,
  output logic [2:0]  promotion_count,
  output logic [8:0]  drop_count,
  output logic [2:0]  overflow_count,
  output logic [2:0]  table_full_count
);

  localparam int BANK_DEPTH = (INSERT_DEPTH + 4) / 4;
  localparam int STORE_DEPTH = 4 * BANK_DEPTH;
  localparam int WORD_WIDTH = $clog2(BANK_DEPTH);
  localparam int POINTER_WIDTH = WORD_WIDTH + 2;
  localparam int OCCUPANCY_WIDTH = $clog2(INSERT_DEPTH + 2);

  logic       hold;
  logic [2:0] threshold;
  logic       old_half;

  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      hold <= 1'b1;
    end else begin
      hold <= fifo_hold;
    end
  end

  assign threshold = (cfg_confirm_n == 3'd0) ? 3'd1 : cfg_confirm_n;

  // OLD LIST COMPARE (C1)
  logic [3:0][27:0] old_head;
  logic [3:0]       old_head_valid;
  logic [3:0][23:0] old_head_key;
  logic [3:0]       old_retire_mask;
  logic [3:0]       old_behind_mask;
  logic [3:0]       old_at_mask;
  logic [2:0]       old_retire;

  dpc_head_compare u_old_compare (
    .enable      (det_valid && !hold),
    .beat_row    (det_row),
    .beat_index  (det_beat),
    .head        (old_head_key),
    .head_valid  (old_head_valid),
    .retire_mask (old_retire_mask),
    .behind_mask (old_behind_mask),
    .at_mask     (old_at_mask),
    .retire_count(old_retire)
  );

  // Old entry found at each lane
  logic [3:0]      lane_entry;
  logic [3:0]      lane_polarity;
  logic [3:0][2:0] lane_counter;
  logic [2:0]      behind_count;

  logic [3:0][3:0] entry_lane;       // lane of each retired-at entry, one-hot

  for (genvar i = 0; i < 4; i++) begin : g_old_entry
    logic [27:0] entry;
    assign entry = old_head[i];
    assign old_head_key[i] = entry[23:0];
    assign entry_lane[i] = old_at_mask[i] ? 4'(1 << entry[1:0]) : 4'h0;
  end

  // Entries are strictly increasing, so at most one sits at each lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_entry
    logic [3:0] hit;
    assign hit = {entry_lane[3][lane], entry_lane[2][lane], entry_lane[1][lane], entry_lane[0][lane]};
    assign lane_entry[lane] = |hit;
    assign lane_polarity[lane] = |(hit & {old_head[3][24], old_head[2][24], old_head[1][24], old_head[0][24]});
    assign lane_counter[lane] = ({3{hit[0]}} & old_head[0][27:25]) | ({3{hit[1]}} & old_head[1][27:25])
                                | ({3{hit[2]}} & old_head[2][27:25]) | ({3{hit[3]}} & old_head[3][27:25]);
  end

  assign behind_count = 3'(old_behind_mask[0]) + 3'(old_behind_mask[1])
                        + 3'(old_behind_mask[2]) + 3'(old_behind_mask[3]);

  logic            c2_valid;
  logic [11:0]     c2_row;
  logic [9:0]      c2_beat;
  logic [3:0]      c2_hot;
  logic [3:0]      c2_cold;
  logic [3:0]      c2_flag;
  logic [3:0]      c2_entry;
  logic [3:0]      c2_polarity;
  logic [3:0][2:0] c2_counter;
  logic [2:0]      c2_behind;

  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= det_valid && !hold;
    end
  end

  always_ff @(posedge pclk) begin
    c2_row <= det_row;
    c2_beat <= det_beat;
    c2_hot <= det_hot;
    c2_cold <= det_cold;
    c2_flag <= det_flag;
    c2_entry <= lane_entry;
    c2_polarity <= lane_polarity;
    c2_counter <= lane_counter;
    c2_behind <= behind_count;
  end

  // LANE RULES (C2)
  logic [3:0]       carry_want;
  logic [3:0]       new_want;
  logic [3:0]       carry_promote;
  logic [3:0]       lane_drop;
  logic [3:0][3:0]  lane_tag;         // counter and polarity of each lane's entry

  for (genvar lane = 0; lane < 4; lane++) begin : g_rule
    logic       detected;
    logic       match;
    logic [2:0] counter;
    logic [2:0] next_counter;
    assign counter = c2_counter[lane];
    assign detected = c2_hot[lane] || c2_cold[lane];
    assign match = c2_entry[lane] && detected && (c2_polarity[lane] == c2_hot[lane]);
    assign next_counter = (counter == 3'd7) ? 3'd7 : counter + 3'd1;
    assign carry_want[lane] = match && (counter >= threshold || !c2_flag[lane]);
    assign carry_promote[lane] = counter < threshold && next_counter == threshold;
    assign lane_drop[lane] = c2_entry[lane] && !carry_want[lane];
    assign new_want[lane] = detected && !match && !c2_flag[lane];
    assign lane_tag[lane] = {match ? next_counter : 3'd1, c2_hot[lane]};
  end

  // Old entries retired up to and including each lane
  logic [3:0][3:0] retired;

  assign retired[0] = 4'(c2_behind) + 4'(c2_entry[0]);
  assign retired[1] = retired[0] + 4'(c2_entry[1]);
  assign retired[2] = retired[1] + 4'(c2_entry[2]);
  assign retired[3] = retired[2] + 4'(c2_entry[3]);

  logic            c3_valid;
  logic [3:0]      c3_carry_want;
  logic [3:0]      c3_new_want;
  logic [3:0]      c3_carry_promote;
  logic [3:0][3:0] c3_retired;       // old entries retired up to and including each lane
  logic [2:0]      c3_drops;
  logic [3:0][3:0] c3_tag;
  logic [11:0]     c3_row;
  logic [9:0]      c3_beat;

  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
    end
  end

  always_ff @(posedge pclk) begin
    c3_carry_want <= carry_want & {4{c2_valid}};
    c3_new_want <= new_want & {4{c2_valid}};
    c3_carry_promote <= carry_promote;
    c3_retired <= c2_valid ? retired : '0;
    c3_drops <= c2_valid ? 3'(c2_behind + 3'(lane_drop[0]) + 3'(lane_drop[1])
                              + 3'(lane_drop[2]) + 3'(lane_drop[3])) : 3'd0;
    c3_tag <= lane_tag;
    c3_row <= c2_row;
    c3_beat <= c2_beat;
  end

  // ACCEPTANCE (C3)
  // Both limits are kept as free places, so the loop compares only a few low bits:
  // headroom = 256 - (entries accepted this frame + old entries not yet retired),
  // free = INSERT_DEPTH - buffer occupancy.
  logic [8:0]                 headroom;
  logic [OCCUPANCY_WIDTH-1:0] free;
  logic [2:0]                 room;
  logic                       drain;
  logic                       roomy;             // headroom of four or more
  logic [3:0]                 accept;
  logic [3:0]                 overflow;
  logic [3:0]                 table_full;

  // The oldest entry leaves first when one was accepted in an earlier cycle. The drain, the
  // room (places after the drain, capped at four) and the headroom test are registered with
  // their counts, so the lane chain starts from flops.
  function automatic logic [2:0] room_of(input logic [OCCUPANCY_WIDTH-1:0] places);
    logic leaves;
    leaves = places != OCCUPANCY_WIDTH'(INSERT_DEPTH);
    if (places >= OCCUPANCY_WIDTH'(4)) begin
      room_of = 3'd4;
    end else begin
      room_of = 3'(places) + 3'(leaves);
    end
  endfunction

  // Lanes in order: the old entry retires first, then the entry is offered while the table
  // limit and the buffer room allow. Each lane's bound on earlier acceptances comes from flops,
  // so the chain itself only compares and counts up to four.
  for (genvar lane = 0; lane < 4; lane++) begin : g_accept
    logic [2:0] limit;                 // table limit on earlier acceptances, capped at four
    logic [2:0] bound;
    logic [2:0] taken_before;
    logic [2:0] taken_after;
    logic [4:0] headroom_here;
    assign headroom_here = 5'(headroom[1:0]) + 5'(c3_retired[lane]);
    assign limit = (roomy || headroom_here >= 5'd4) ? 3'd4 : 3'(headroom_here);
    assign bound = (c3_new_want[lane] && limit < room) ? limit : room;
    if (lane == 0) begin : g_first
      assign taken_before = 3'd0;
    end else begin : g_later
      assign taken_before = g_accept[lane-1].taken_after;
    end
    assign accept[lane] = (c3_carry_want[lane] || c3_new_want[lane]) && taken_before < bound;
    assign table_full[lane] = c3_new_want[lane] && !(taken_before < limit);
    assign overflow[lane] = (c3_carry_want[lane] || (c3_new_want[lane] && taken_before < limit))
                            && !(taken_before < room);
    assign taken_after = taken_before + 3'(accept[lane]);
  end

  function automatic logic [2:0] ones(input logic [3:0] value);
    ones = 3'(value[0]) + 3'(value[1]) + 3'(value[2]) + 3'(value[3]);
  endfunction

  logic [2:0] accept_total;

  assign accept_total = g_accept[3].taken_after;

  // Next values for each possible number of acceptances, chosen late by the lane chain
  logic [4:0][8:0]                 headroom_after;
  logic [4:0][OCCUPANCY_WIDTH-1:0] free_after;
  logic [4:0][2:0]                 room_after;
  logic [4:0]                      drain_after;
  logic [4:0]                      roomy_after;

  for (genvar taken = 0; taken < 5; taken++) begin : g_after
    logic [8:0]                 headroom_next;
    logic [OCCUPANCY_WIDTH-1:0] free_next;
    assign headroom_next = headroom + 9'(c3_retired[3]) - 9'(taken);
    assign free_next = free + OCCUPANCY_WIDTH'(drain) - OCCUPANCY_WIDTH'(taken);
    assign headroom_after[taken] = headroom_next;
    assign free_after[taken] = free_next;
    assign room_after[taken] = room_of(free_next);
    assign drain_after[taken] = free_next != OCCUPANCY_WIDTH'(INSERT_DEPTH);
    assign roomy_after[taken] = headroom_next[8:2] != 7'd0;
  end

  logic [8:0] headroom_reload;

  assign headroom_reload = 9'd256 - old_count;

  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      headroom <= 9'd256;
      free <= OCCUPANCY_WIDTH'(INSERT_DEPTH);
      room <= room_of(OCCUPANCY_WIDTH'(INSERT_DEPTH));
      drain <= 1'b0;
      roomy <= 1'b1;
    end else if (hold) begin
      headroom <= headroom_reload;
      free <= OCCUPANCY_WIDTH'(INSERT_DEPTH);
      room <= room_of(OCCUPANCY_WIDTH'(INSERT_DEPTH));
      drain <= 1'b0;
      roomy <= headroom_reload[8:2] != 7'd0;
    end else begin
      headroom <= headroom_after[accept_total];
      free <= free_after[accept_total];
      room <= room_after[accept_total];
      drain <= drain_after[accept_total];
      roomy <= roomy_after[accept_total];
    end
  end

  // Events
  logic [3:0] promote;

  assign promote = accept & ((c3_carry_want & c3_carry_promote)
                             | (c3_new_want & {4{threshold == 3'd1}}));

  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      new_count <= '0;
      promotion_count <= '0;
      drop_count <= '0;
      overflow_count <= '0;
      table_full_count <= '0;
    end else begin
      new_count <= ones(accept & c3_new_want);
      promotion_count <= ones(promote);
      overflow_count <= ones(overflow);
      table_full_count <= ones(table_full);
      if (end_drop) begin
        drop_count <= 9'(c3_drops) + (9'd256 - headroom) - write_count;
      end else begin
        drop_count <= 9'(c3_drops);
      end
    end
  end

  // INSERT BUFFER STORE (C4)
  // The store holds at least one entry more than INSERT_DEPTH because it is written a cycle
  // after acceptance, so its writes to the table may trail the accounting above by one entry.
  // Entry j sits in bank j mod 4 at word j / 4, so the entries of one cycle fall into
  // different banks and every bank takes at most one word per cycle.
  logic [3:0]               c4_accept;
  logic [3:0][3:0]          c4_tag;
  logic [11:0]              c4_row;
  logic [9:0]               c4_beat;
  logic [2:0]               c4_total;
  logic [POINTER_WIDTH-1:0] store_write;
  logic [POINTER_WIDTH-1:0] store_read;
  logic [WORD_WIDTH-1:0]    write_word;
  logic [WORD_WIDTH-1:0]    write_word_next;
  logic [WORD_WIDTH-1:0]    read_word;
  logic [3:0][27:0]         bank_read;
  logic                     store_drain;

  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      c4_accept <= '0;
      c4_total <= '0;
    end else if (table_discard) begin
      c4_accept <= '0;
      c4_total <= '0;
    end else begin
      c4_accept <= accept;
      c4_total <= accept_total;
    end
  end

  always_ff @(posedge pclk) begin
    c4_tag <= c3_tag;
    c4_row <= c3_row;
    c4_beat <= c3_beat;
  end

  // Bank of each accepted lane
  logic [3:0][1:0] lane_slot;
  logic [3:0][1:0] lane_bank;

  assign lane_slot[0] = 2'd0;
  assign lane_slot[1] = 2'(c4_accept[0]);
  assign lane_slot[2] = 2'(c4_accept[0]) + 2'(c4_accept[1]);
  assign lane_slot[3] = 2'(c4_accept[0]) + 2'(c4_accept[1]) + 2'(c4_accept[2]);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_bank
    assign lane_bank[lane] = store_write[1:0] + lane_slot[lane];
  end

  assign write_word = store_write[POINTER_WIDTH-1:2];
  assign write_word_next = (write_word == WORD_WIDTH'(BANK_DEPTH - 1)) ? '0 : write_word + 1'b1;
  assign read_word = store_read[POINTER_WIDTH-1:2];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [3:0]                  source;          // lane written here, one-hot
    logic                        write_enable;
    logic [WORD_WIDTH-1:0]       write_index;
    logic [3:0]                  write_tag;
    logic [27:0]                 write_data;
    logic [BANK_DEPTH-1:0][27:0] store;
    logic                        store_clock;

    for (genvar lane = 0; lane < 4; lane++) begin : g_source
      assign source[lane] = c4_accept[lane] && lane_bank[lane] == 2'(bank);
    end

    assign write_enable = |source;
    assign write_tag = ({4{source[0]}} & c4_tag[0]) | ({4{source[1]}} & c4_tag[1])
                       | ({4{source[2]}} & c4_tag[2]) | ({4{source[3]}} & c4_tag[3]);
    assign write_data = {write_tag, c4_row, c4_beat, source[2] || source[3], source[1] || source[3]};

    // Banks below the pointer's bank take the next word
    assign write_index = (store_write[1:0] > 2'(bank)) ? write_word_next : write_word;

    dpc_clock_gate u_store_gate (
      .clk        (pclk),
      .enable     (write_enable),
      .test_enable(test_enable),
      .gated_clk  (store_clock)
    );

    always_ff @(posedge store_clock) begin
      for (int index = 0; index < BANK_DEPTH; index++) begin
        if (write_enable && write_index == WORD_WIDTH'(index)) begin
          store[index] <= write_data;
        end
      end
    end

    assign bank_read[bank] = store[read_word];
  end

  function automatic logic [POINTER_WIDTH-1:0] advance(
    input logic [POINTER_WIDTH-1:0] pointer,
    input logic [2:0]               step
  );
    logic [POINTER_WIDTH:0] sum;
    sum = (POINTER_WIDTH+1)'(pointer) + (POINTER_WIDTH+1)'(step);
    if (sum >= (POINTER_WIDTH+1)'(STORE_DEPTH)) begin
      sum = sum - (POINTER_WIDTH+1)'(STORE_DEPTH);
    end
    advance = sum[POINTER_WIDTH-1:0];
  endfunction

  // The store never holds more than INSERT_DEPTH entries between edges, so equal pointers mean empty
  assign store_drain = store_write != store_read;

  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      store_write <= '0;
      store_read <= '0;
    end else if (table_discard) begin
      store_write <= '0;
      store_read <= '0;
    end else begin
      store_write <= advance(store_write, c4_total);
      store_read <= advance(store_read, 3'(store_drain));
    end
  end

  // TABLE WRITES (port 0)
  logic        table_csb0;
  logic        table_web0;
  logic [8:0]  table_addr0;
  logic [31:0] table_din0;
  logic [31:0] table_dout0;

  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      table_csb0 <= 1'b1;
      table_web0 <= 1'b1;
      table_addr0 <= '0;
      write_count <= '0;
      old_count <= '0;
      old_half <= 1'b0;
    end else begin
      table_csb0 <= !store_drain;
      table_web0 <= !store_drain;
      if (store_drain) begin
        table_addr0 <= {!old_half, write_count[7:0]};
      end
      if (table_swap) begin
        old_half <= !old_half;
        old_count <= write_count;
        write_count <= '0;
      end else if (table_discard) begin
        write_count <= '0;
      end else begin
        write_count <= write_count + 9'(store_drain);
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (store_drain) begin
      table_din0 <= {4'h0, bank_read[store_read[1:0]]};
    end
  end

  assign insert_idle = !c2_valid && !c3_valid && c4_total == 3'd0 && !drain
                       && !store_drain && table_csb0;

  // PORT 1 READS, round robin between the old list and the confirmed list
  logic [8:0]  old_pointer;
  logic [8:0]  list_pointer;
  logic [3:0]  old_slots;
  logic        old_request;
  logic        want_old;
  logic        want_list;
  logic        grant_old;
  logic        last_old;
  logic        read_1;
  logic        read_1_list;
  logic        read_2;
  logic        read_2_list;
  logic        read_3_old;
  logic [27:0] read_data;
  logic        table_csb1;
  logic [8:0]  table_addr1;
  logic [31:0] table_dout1;

  assign old_request = !hold && (old_slots < 4'd12 || old_retire != 3'd0);
  assign want_old = old_request && old_pointer < old_count;
  assign want_list = list_request && !hold && list_pointer < old_count;
  assign list_exhausted = list_pointer >= old_count;
  assign grant_old = want_old && (!want_list || !last_old);
  assign list_grant = want_list && !grant_old;

  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      old_pointer <= '0;
      list_pointer <= '0;
      old_slots <= '0;
      last_old <= 1'b0;
      read_1 <= 1'b0;
      read_1_list <= 1'b0;
      read_2 <= 1'b0;
      read_2_list <= 1'b0;
      read_3_old <= 1'b0;
      list_word_valid <= 1'b0;
      table_csb1 <= 1'b1;
      table_addr1 <= '0;
    end else if (hold) begin
      old_pointer <= '0;
      list_pointer <= '0;
      old_slots <= '0;
      last_old <= 1'b0;
      read_1 <= 1'b0;
      read_1_list <= 1'b0;
      read_2 <= 1'b0;
      read_2_list <= 1'b0;
      read_3_old <= 1'b0;
      list_word_valid <= 1'b0;
      table_csb1 <= 1'b1;
    end else begin
      old_pointer <= old_pointer + 9'(grant_old);
      list_pointer <= list_pointer + 9'(list_grant);
      old_slots <= old_slots - 4'(old_retire) + 4'(grant_old);
      if (grant_old) begin
        last_old <= 1'b1;
      end else if (list_grant) begin
        last_old <= 1'b0;
      end
      table_csb1 <= !(grant_old || list_grant);
      if (grant_old) begin
        table_addr1 <= {old_half, old_pointer[7:0]};
      end else if (list_grant) begin
        table_addr1 <= {old_half, list_pointer[7:0]};
      end
      read_1 <= grant_old || list_grant;
      read_1_list <= list_grant;
      read_2 <= read_1;
      read_2_list <= read_1_list;
      read_3_old <= read_2 && !read_2_list;
      list_word_valid <= read_2 && read_2_list;
    end
  end

  // Read data is valid after the falling edge and is captured here
  always_ff @(posedge pclk) begin
    if (read_2) begin
      read_data <= table_dout1[27:0];
    end
  end

  assign list_word = read_data;

  dpc_prefetch_fifo #(
    .WIDTH     (28),
    .SYNC_RESET(1'b0)
  ) u_old_fifo (
    .clk       (pclk),
    .rst_n     (prst_sync_n),
    .clear     (hold),
    .retire    (old_retire),
    .push      (read_3_old && !hold),
    .push_data (read_data),
    .head      (old_head),
    .head_valid(old_head_valid)
  );

  dpc_sram_512x32 u_table (
    .clk0  (pclk),
    .csb0  (table_csb0),
    .web0  (table_web0),
    .wmask0(4'hF),
    .addr0 (table_addr0),
    .din0  (table_din0),
    .dout0 (table_dout0),
    .clk1  (pclk),
    .csb1  (table_csb1),
    .addr1 (table_addr1),
    .dout1 (table_dout1)
  );

  // The new half never exceeds 256 entries
  always_ff @(posedge pclk) begin
    if (store_drain) begin
      assert (!write_count[8]);
    end
  end

endmodule
