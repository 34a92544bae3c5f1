// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift testbench template, filled per level
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = @CHAINS@;
  localparam int  CYCLES = @CYCLES@;
  localparam real PERIOD = 10.0;

  // Shift clock and scan ports
  logic              shift_clock = 1'b0;
  logic              scan_en     = 1'b1;
  logic [CHAINS-1:0] scan_in     = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stream [CYCLES];

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // Design
  @DUT@

  // Shift
  // The input changes on the falling edge and the output is sampled 1 ns
  // before the rising edge, so the trace holds what each edge would capture.
  initial begin
    int trace;
    $readmemb("@STREAM@", stream);
    trace = $fopen("@TRACE@", "w");
    if (trace == 0) $fatal(1, "cannot write @TRACE@");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stream[cycle];
      #(PERIOD / 2 - 1.0);
      $fdisplay(trace, "%b", scan_out);
      #(PERIOD / 2 + 1.0);
    end
    $fdisplay(trace, "end");
    $fclose(trace);
    $finish;
  end

endmodule
