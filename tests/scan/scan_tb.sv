`timescale 1ns/1ps

module scan_tb;
  logic pclk = 0;
  logic prst_n = 1;
  logic [47:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 0;
  logic s_axis_tuser = 0;
  logic s_axis_tlast = 0;
  wire [47:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tuser;
  wire m_axis_tlast;
  logic apb_clk = 0;
  logic apb_rst_n = 1;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  localparam int CHAINS = 8;
  localparam int LIMIT = 65536;

  integer flops;
  integer length [CHAINS];
  integer errors [CHAINS];
  integer unknowns [CHAINS];
  bit sent [CHAINS][LIMIT];

  cuckoo_dpc dut (.*);

  // SHIFT CLOCKS
  initial begin
    #100;
    forever #25 pclk = ~pclk;
  end

  // apb_clk runs at its own phase so the two domains never shift on the same edge
  initial begin
    #112.5;
    forever #25 apb_clk = ~apb_clk;
  end

  task automatic falling(input int chain);
    if (chain == CHAINS - 1)
      @(negedge apb_clk);
    else
      @(negedge pclk);
  endtask

  function automatic bit [31:0] xorshift(input bit [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Scan inputs change and scan outputs are sampled on the falling edge, half a period
  // away from the shifting edge, so sent[k] is expected at scan_out exactly length
  // falling edges after it was driven.
  task automatic run_chain(input int chain);
    bit [31:0] state;
    logic observed;
    int edge_count;
    int total;

    state = 32'h9e3779b9 * (chain + 1);

    // marker
    length[chain] = 0;
    errors[chain] = 0;
    unknowns[chain] = 0;
    falling(chain);
    scan_in[chain] = 1;
    sent[chain][0] = 1;
    for (edge_count = 1; edge_count <= flops + 1 && length[chain] == 0; edge_count++) begin
      falling(chain);
      observed = scan_out[chain];
      scan_in[chain] = 0;
      sent[chain][edge_count] = 0;
      if (observed === 1'b1)
        length[chain] = edge_count;
    end
    if (length[chain] == 0) begin
      $display("chain %0d: marker did not reach scan_out[%0d] within %0d shifts", chain, chain, flops + 1);
      errors[chain] = 1;
      return;
    end
    if (3 * length[chain] + 1 > LIMIT) begin
      $display("chain %0d: length %0d exceeds the bench's pattern store", chain, length[chain]);
      errors[chain] = 1;
      return;
    end

    // pattern
    total = 3 * length[chain];
    for (edge_count = length[chain] + 1; edge_count <= total; edge_count++) begin
      falling(chain);
      observed = scan_out[chain];
      state = xorshift(state);
      scan_in[chain] = state[0];
      sent[chain][edge_count] = state[0];
      if (observed !== 1'b0 && observed !== 1'b1) begin
        unknowns[chain]++;
        if (unknowns[chain] <= 5)
          $display("chain %0d: scan_out is %b at shift %0d of a loaded chain", chain, observed, edge_count);
      end else if (observed !== sent[chain][edge_count - length[chain]]) begin
        errors[chain]++;
        if (errors[chain] <= 5)
          $display("chain %0d: shift %0d gave %b, expected %b", chain, edge_count, observed,
                   sent[chain][edge_count - length[chain]]);
      end
    end
  endtask

  initial begin
    integer failures;
    integer sum;
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("no +flops= given");
      $display("SCAN FAIL");
      $finish;
    end

    fork
      run_chain(0);
      run_chain(1);
      run_chain(2);
      run_chain(3);
      run_chain(4);
      run_chain(5);
      run_chain(6);
      run_chain(7);
    join

    // REPORT
    failures = 0;
    sum = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d clock %s length %0d errors %0d unknowns %0d", chain,
               chain == CHAINS - 1 ? "apb_clk" : "pclk", length[chain], errors[chain], unknowns[chain]);
      sum += length[chain];
      failures += errors[chain] + unknowns[chain];
    end
    // Every scan flop lies on exactly one chain, so the lengths add up to the flop count.
    // A shorter sum means flops left off the chains, a closed loop or a shift race.
    if (sum != flops) begin
      $display("SCAN chains hold %0d flops, the netlist has %0d scan flops", sum, flops);
      failures++;
    end
    $display("SCAN total %0d flops in %0d chains at %0t", sum, CHAINS, $time);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end
endmodule
