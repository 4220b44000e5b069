// Write-back queue of the line store under the input register's legal beat order.
module linestore_queue_check (
  input logic       pclk,
  input logic       prst_sync_n,
  input logic       s1_valid,
  input logic       s1_first,
  input logic       s1_virtual,
  input logic [9:0] s1_beat,
  input logic       head_valid,
  input logic       second_valid,
  input logic       issue,
  input logic       push
);

  // HISTORY OF THE INPUT REGISTER
  logic       started = 1'b0;
  logic       valid_1 = 1'b0;
  logic       virtual_1 = 1'b0;
  logic [9:0] beat_1 = '0;
  logic       real_1 = 1'b0;
  logic       real_2 = 1'b0;
  logic       real_3 = 1'b0;
  logic       in_reset_1 = 1'b1;
  logic       virtual_seen = 1'b0;        // a virtual beat since the last real beat

  always_ff @(posedge pclk) begin
    started <= 1'b1;
    valid_1 <= s1_valid;
    virtual_1 <= s1_virtual;
    beat_1 <= s1_beat;
    real_1 <= s1_valid && !s1_virtual;
    real_2 <= real_1;
    real_3 <= real_2;
    in_reset_1 <= !prst_sync_n;
    if (s1_valid) virtual_seen <= s1_virtual;
  end

  // LEGAL BEAT ORDER
  always_comb begin
    if (!started) assume (!prst_sync_n);
    // a row, real or virtual, starts at beat 0 and has no gaps, so its beats come in consecutive cycles
    // with consecutive indices
    if (started && s1_valid) assume (s1_first == (s1_beat == 10'd0));
    if (started && s1_valid && !s1_first) assume (valid_1 && in_reset_1 == 1'b0 && s1_virtual == virtual_1 && s1_beat == beat_1 + 10'd1);
    // a real row starts at least 56 cycles after the previous real beat; the failing check allows a row
    // to start one idle cycle after the previous one
`ifndef GAPS_ALLOWED
    if (started && s1_valid && !s1_virtual && s1_first) assume (!real_1 && !real_2 && !real_3);
`else
    if (started && s1_valid && !s1_virtual && s1_first) assume (!real_1);
`endif
    // the virtual row comes once, after the last real row of the frame
    if (started && s1_valid && s1_virtual && s1_first) assume (!virtual_seen);
    // a real beat right after a virtual one starts a frame, at least 512 cycles after the last real beat
    if (started && s1_valid && !s1_virtual && valid_1 && virtual_1) assume (!real_2 && !real_3);
  end

  // A second entry never waits a cycle without a push behind it, so loading it only on a push, or in
  // every cycle, gives the same writes
  always_ff @(posedge pclk) begin
    if (started && prst_sync_n) assert (!(second_valid && head_valid && !issue && !push));
  end

  // the assumptions still let a head wait for its bank, and let the queue hold two entries
  always_ff @(posedge pclk) begin
    if (started && prst_sync_n) cover (head_valid && !issue);
    if (started && prst_sync_n) cover (second_valid);
  end

endmodule

bind dpc_linestore linestore_queue_check u_check (.*);
