// Twelve-entry prefetch FIFO that retires up to four head entries per cycle.
module dpc_prefetch_fifo #(
  parameter int WIDTH = 24,
  parameter int DEPTH = 12,
  parameter bit SYNC_RESET = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [2:0]            retire,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  output logic [3:0][WIDTH-1:0] head,
  output logic [3:0]            head_valid
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0][WIDTH-1:0] shifted_entry;
  logic [DEPTH-1:0]            shifted_valid;
  logic [DEPTH-1:0]            write_here;
  logic [DEPTH-1:0][WIDTH-1:0] entry_next;
  logic [DEPTH-1:0]            valid_next;

  // Shift by the retired count
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      shifted_entry[i] = entry[i];
      shifted_valid[i] = valid[i];
      for (int step = 1; step <= 4; step++) begin
        if (retire == 3'(step)) begin
          if (i + step < DEPTH) begin
            shifted_entry[i] = entry[i+step];
            shifted_valid[i] = valid[i+step];
          end else begin
            shifted_entry[i] = entry[i];
            shifted_valid[i] = 1'b0;
          end
        end
      end
    end
  end

  // Append behind the last valid entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        write_here[i] = push && !shifted_valid[i];
      end else begin
        write_here[i] = push && !shifted_valid[i] && shifted_valid[i-1];
      end
      entry_next[i] = write_here[i] ? push_data : shifted_entry[i];
      valid_next[i] = !clear && (shifted_valid[i] || write_here[i]);
    end
  end

  if (SYNC_RESET) begin : g_sync_reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid <= valid_next;
      end
    end
  end else begin : g_async_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid <= valid_next;
      end
    end
  end

  // Entries are data and carry no reset
  always_ff @(posedge clk) begin
    entry <= entry_next;
  end

  assign head[0] = entry[0];
  assign head[1] = entry[1];
  assign head[2] = entry[2];
  assign head[3] = entry[3];
  assign head_valid = valid[3:0];

  // A push never finds the FIFO full
  always_ff @(posedge clk) begin
    if (push) begin
      assert (!shifted_valid[DEPTH-1]);
    end
  end

endmodule
