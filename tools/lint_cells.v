// ----------------------------------------------------------------------------
// lint_cells.v
// Port stubs of the library cells in the RTL
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule

module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);
endmodule

module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);
endmodule

module fakeram7_256x256 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [255:0] wd_in,
  output [255:0] rd_out
);
endmodule

module fakeram7_2048x39 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [10:0] addr_in,
  input  [38:0] wd_in,
  output [38:0] rd_out
);
endmodule
