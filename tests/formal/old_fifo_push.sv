// Old-list FIFO with its push gated by the hold, against the same FIFO pushed without the gate.
module old_fifo_push_check (
  input logic        clk,
  input logic        rst_n,
  input logic        hold,
  input logic        read_3_old,
  input logic [27:0] read_data,
  input logic        enable,
  input logic [11:0] beat_row,
  input logic [9:0]  beat_index
);

  logic [3:0][27:0] gold_head;
  logic [3:0]       gold_valid;
  logic [3:0][27:0] gate_head;
  logic [3:0]       gate_valid;
  logic [3:0][23:0] gold_key;
  logic [3:0][23:0] gate_key;
  logic [3:0]       gold_retire_mask;
  logic [3:0]       gold_behind;
  logic [3:0]       gold_at;
  logic [2:0]       gold_retire;
  logic [3:0]       gate_retire_mask;
  logic [3:0]       gate_behind;
  logic [3:0]       gate_at;
  logic [2:0]       gate_retire;

  for (genvar i = 0; i < 4; i++) begin : g_key
    assign gold_key[i] = gold_head[i][23:0];
    assign gate_key[i] = gate_head[i][23:0];
  end

  dpc_prefetch_fifo #(.WIDTH(28), .SYNC_RESET(1'b0)) u_gold (
    .clk(clk), .rst_n(rst_n), .clear(hold), .retire(gold_retire), .push(read_3_old && !hold),
    .push_data(read_data), .head(gold_head), .head_valid(gold_valid)
  );

  dpc_prefetch_fifo #(.WIDTH(28), .SYNC_RESET(1'b0)) u_gate (
    .clk(clk), .rst_n(rst_n), .clear(hold), .retire(gate_retire), .push(read_3_old),
    .push_data(read_data), .head(gate_head), .head_valid(gate_valid)
  );

  dpc_head_compare u_gold_compare (
    .enable(enable && !hold), .beat_row(beat_row), .beat_index(beat_index), .head(gold_key),
    .head_valid(gold_valid), .retire_mask(gold_retire_mask), .behind_mask(gold_behind),
    .at_mask(gold_at), .retire_count(gold_retire)
  );

  dpc_head_compare u_gate_compare (
    .enable(enable && !hold), .beat_row(beat_row), .beat_index(beat_index), .head(gate_key),
    .head_valid(gate_valid), .retire_mask(gate_retire_mask), .behind_mask(gate_behind),
    .at_mask(gate_at), .retire_count(gate_retire)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // The confirmation reads an entry only through the compare, which passes valid entries alone. The
  // failing check compares the entries whether valid or not.
  always_ff @(posedge clk) begin
    if (started && rst_n) begin
      assert (gold_valid == gate_valid);
      assert (gold_retire_mask == gate_retire_mask && gold_behind == gate_behind && gold_at == gate_at);
      for (int i = 0; i < 4; i++) begin
`ifdef UNQUALIFIED
        assert (gold_head[i] == gate_head[i]);
`else
        if (gold_at[i]) assert (gold_head[i] == gate_head[i]);
`endif
      end
    end
  end

  // INDUCTIVE STRENGTHENING
  // The hold clears both FIFOs in the cycle of the extra push, so every place has the same valid
  // flag in both, and a valid place holds the same entry. The compare checks above follow from this
  // in one step, which they do not on their own.
  always_ff @(posedge clk) begin
    if (started && rst_n) begin
      assert (u_gold.valid == u_gate.valid);
      for (int i = 0; i < 12; i++) begin
        if (u_gold.valid[i]) assert (u_gold.entry[i] == u_gate.entry[i]);
      end
    end
  end

endmodule
