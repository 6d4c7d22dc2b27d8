// Port lists of the SRAM macros and the clock gate cell, read as black boxes by the formal proofs.
module fakeram_256x128 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input clk, ce_in, we_in;
  input [7:0] addr_in;
  input [127:0] wd_in;
  output [127:0] rd_out;
endmodule

module fakeram_256x64 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input clk, ce_in, we_in;
  input [7:0] addr_in;
  input [63:0] wd_in;
  output [63:0] rd_out;
endmodule

module fakeram7_128x64 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input clk, ce_in, we_in;
  input [6:0] addr_in;
  input [63:0] wd_in;
  output [63:0] rd_out;
endmodule

module fakeram7_64x256 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input clk, ce_in, we_in;
  input [5:0] addr_in;
  input [255:0] wd_in;
  output [255:0] rd_out;
endmodule

module ICGx1_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
endmodule
