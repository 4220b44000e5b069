`timescale 1ns/1ps

module fourstate_tb;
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
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  integer failures = 0;
  integer checks = 0;
  bit checking = 0;

  cuckoo_dpc dut (.*);

  // both clocks stop for the first 100 ns, so the asynchronous resets alone must set the outputs
  initial begin
    #100;
    forever #6.175 pclk = ~pclk;
  end

  initial begin
    #103.7;
    forever #12.5 apb_clk = ~apb_clk;
  end

  function bit unknown_controls();
    return (^{m_axis_tvalid, m_axis_tuser, m_axis_tlast, apb_pready, apb_pslverr, scan_out}) === 1'bx;
  endfunction

  // CHECK EVERY EDGE
  always @(negedge pclk) begin
    if (checking) begin
      checks = checks + 1;
      if (unknown_controls()) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("unknown control output at %0t: tvalid %b tuser %b tlast %b pready %b pslverr %b scan_out %b",
                   $time, m_axis_tvalid, m_axis_tuser, m_axis_tlast, apb_pready, apb_pslverr, scan_out);
      end
    end
  end

  task apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    integer waits;
    @(negedge apb_clk);
    apb_psel = 1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 200) begin
      @(negedge apb_clk);
      waits = waits + 1;
    end
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  initial begin
    #1;
    prst_n = 0;
    apb_rst_n = 0;
    #89;
    if (unknown_controls()) begin
      failures = failures + 1;
      $display("unknown control output in reset before any clock edge: tvalid %b tuser %b tlast %b pready %b pslverr %b scan_out %b",
               m_axis_tvalid, m_axis_tuser, m_axis_tlast, apb_pready, apb_pslverr, scan_out);
    end
    #150;
    apb_rst_n = 1;
    #30;
    prst_n = 1;
    repeat (8) @(negedge pclk);
    checking = 1;
    apb_access(0, 12'h02c, 0);
    apb_access(1, 12'h00c, 2);
    apb_access(1, 12'h01c, 12'h005);
    apb_access(1, 12'h000, 15);
    apb_access(0, 12'h014, 0);
    repeat (1200) @(negedge pclk);
    // one small frame of two rows
    for (integer r = 0; r < 2; r = r + 1) begin
      for (integer b = 0; b < 4; b = b + 1) begin
        @(negedge pclk);
        s_axis_tvalid = 1;
        s_axis_tdata = {4{12'd1500 + 12'(b)}};
        s_axis_tuser = (r == 0) && (b == 0);
        s_axis_tlast = (b == 3);
      end
      @(negedge pclk);
      s_axis_tvalid = 0;
      s_axis_tuser = 0;
      s_axis_tlast = 0;
      repeat (80) @(negedge pclk);
    end
    repeat (800) @(negedge pclk);
    apb_access(0, 12'h020, 0);
    if (failures == 0 && checks > 1000) $display("FOURSTATE PASS %0d checks", checks);
    else $display("FOURSTATE FAIL %0d of %0d checks", failures, checks);
    $finish;
  end
endmodule
