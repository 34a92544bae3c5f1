// ----------------------------------------------------------------------------
// fakeram_256x64.v
// Cuckoo table SRAM model with plain writes
// ----------------------------------------------------------------------------

// The kit's model ORs each write into the old word. This one stores the word,
// and otherwise behaves alike: read data one edge after an enabled cycle,
// unknown after a cycle with ce_in low, and the whole array unknown after an
// enabled cycle with an unknown address or write enable.

module fakeram_256x64 (
  output reg  [63:0]  rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [63:0]  wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [63:0] mem [0:255];
  integer    i;

  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (i = 0; i < 256; i = i + 1)
          mem[i] <= {64{1'bx}};
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
