// Macro stubs whose read data is free in every cycle.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);
  // The free data are nets, because the frontend drives a variable without a driver with x
  (* anyseq *) wire [31:0] free0;
  (* anyseq *) wire [31:0] free1;
  assign dout0 = free0;
  assign dout1 = free1;
endmodule

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  input  logic       clk0,
  input  logic       csb0,
  input  logic       web0,
  input  logic [0:0] wmask0,
  input  logic [9:0] addr0,
  input  logic [7:0] din0,
  output logic [7:0] dout0,
  input  logic       clk1,
  input  logic       csb1,
  input  logic [9:0] addr1,
  output logic [7:0] dout1
);
  (* anyseq *) wire [7:0] free0;
  (* anyseq *) wire [7:0] free1;
  assign dout0 = free0;
  assign dout1 = free1;
endmodule
