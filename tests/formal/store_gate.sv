// Insert-buffer bank 0 with the clock gate's scan enable inverted, against the RTL bank.
module store_gate_check #(
  parameter int BANK_DEPTH = 9,
  parameter int WORD_WIDTH = 4
) (
  input logic                        pclk,
  input logic                        test_enable,
  input logic                        write_enable,
  input logic [WORD_WIDTH-1:0]       write_index,
  input logic [27:0]                 write_data,
  input logic                        store_clock,
  input logic [BANK_DEPTH-1:0][27:0] store
);

  // TEST PINS
  // Both pins are free in every step of the global clock, in any phase of pclk. They are nets,
  // because the frontend drives a free variable with x, which the optimizer may fold.
  (* anyseq *) wire scan_en;
  (* anyseq *) wire test_mode;

  always_comb begin
    assume (test_enable == (scan_en | test_mode));
  end

  // MUTATED GATE
  logic mutant_clock;

  dpc_clock_gate u_mutant_gate (
    .clk        (pclk),
    .enable     (write_enable),
    .test_enable(!scan_en | test_mode),
    .gated_clk  (mutant_clock)
  );

  logic started = 1'b0;

  always_ff @(posedge pclk) started <= 1'b1;

`ifndef SCAN_FLOPS
  // RTL BANK AGAINST THE MUTATED BANK
  // The copy loads as the RTL bank does. The failing check drops the load enable, so it loads on
  // every edge of its gated clock.
  logic [BANK_DEPTH-1:0][27:0] mutant_store;

  always_ff @(posedge mutant_clock) begin
    for (int index = 0; index < BANK_DEPTH; index++) begin
`ifndef NO_LOAD_ENABLE
      if (write_enable && write_index == WORD_WIDTH'(index)) begin
`else
      if (write_index == WORD_WIDTH'(index)) begin
`endif
        mutant_store[index] <= write_data;
      end
    end
  end

  always_comb begin
    if (!started) assume (mutant_store == store);
    if (started) assert (mutant_store == store);
  end

  // the mutated gate passes an edge that the RTL gate stops, and the bank is written in functional
  // mode and in capture
  always_comb begin
    if (started) cover (mutant_clock && !store_clock);
    if (started) cover (!pclk && write_enable && !scan_en && !test_mode);
    if (started) cover (!pclk && write_enable && !scan_en && test_mode);
  end
`else
  // SCAN FLOPS UNDER BOTH GATES
  // Every flop is a mux-D scan flop, so in shift it takes its chain input on each edge of its
  // clock. The chain inputs are free and the same for both banks.
  (* anyseq *) wire [BANK_DEPTH-1:0][27:0] chain;
  logic [BANK_DEPTH-1:0][27:0] scan_store;
  logic [BANK_DEPTH-1:0][27:0] mutant_scan_store;

  always_ff @(posedge store_clock) begin
    for (int index = 0; index < BANK_DEPTH; index++) begin
      if (scan_en) begin
        scan_store[index] <= chain[index];
      end else if (write_enable && write_index == WORD_WIDTH'(index)) begin
        scan_store[index] <= write_data;
      end
    end
  end

  always_ff @(posedge mutant_clock) begin
    for (int index = 0; index < BANK_DEPTH; index++) begin
      if (scan_en) begin
        mutant_scan_store[index] <= chain[index];
      end else if (write_enable && write_index == WORD_WIDTH'(index)) begin
        mutant_scan_store[index] <= write_data;
      end
    end
  end

  // The interface's modes are functional, shift and capture. The failing check also lets scan_en
  // be high with test_mode low.
`ifndef ANY_MODE
  always_comb begin
    assume (!(scan_en && !test_mode));
  end
`endif

  always_comb begin
    if (!started) assume (mutant_scan_store == scan_store);
    if (started) assert (mutant_scan_store == scan_store);
  end
`endif

endmodule

bind dpc_confirm store_gate_check #(
  .BANK_DEPTH(BANK_DEPTH),
  .WORD_WIDTH(WORD_WIDTH)
) u_check (
  .pclk        (pclk),
  .test_enable (test_enable),
  .write_enable(g_bank[0].write_enable),
  .write_index (g_bank[0].write_index),
  .write_data  (g_bank[0].write_data),
  .store_clock (g_bank[0].store_clock),
  .store       (g_bank[0].store)
);
