// Compares a head window of four raster-ordered entries with one beat.
module dpc_head_compare (
  input  logic             enable,
  input  logic [11:0]      beat_row,
  input  logic [9:0]       beat_index,
  input  logic [3:0][23:0] head,        // {row, column}
  input  logic [3:0]       head_valid,
  output logic [3:0]       retire_mask, // prefix of retired entries
  output logic [3:0]       behind_mask, // retired before the beat
  output logic [3:0]       at_mask,     // retired inside the beat
  output logic [2:0]       retire_count
);

  logic [21:0] beat_key;
  logic [3:0]  less;
  logic [3:0]  equal;
  logic [3:0]  chain;

  assign beat_key = {beat_row, beat_index};
  assign chain[0] = enable;

  // Only a prefix retires, so an out-of-order entry waits for a later beat
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [23:0] entry;
    assign entry = head[i];
    assign less[i] = entry[23:2] < beat_key;
    assign equal[i] = entry[23:2] == beat_key;
    assign retire_mask[i] = chain[i] && head_valid[i] && (less[i] || equal[i]);
    if (i < 3) begin : g_next
      assign chain[i+1] = retire_mask[i];
    end
  end

  assign behind_mask = retire_mask & less;
  assign at_mask = retire_mask & equal;

  always_comb begin
    case (retire_mask)
      4'b0001: retire_count = 3'd1;
      4'b0011: retire_count = 3'd2;
      4'b0111: retire_count = 3'd3;
      4'b1111: retire_count = 3'd4;
      default: retire_count = 3'd0;
    endcase
  end

endmodule
