// ----------------------------------------------------------------------------
// msl_lane_clear.v
// Table clear sweep after reset
// ----------------------------------------------------------------------------

module msl_lane_clear (
  input  wire       clk,
  input  wire       reset,

  output reg        clearing,
  output wire       clear_write,
  output reg  [7:0] clear_row
);

  // Every macro row is written with zeros once after reset. Keys are not
  // looked up while the sweep runs.
  always @(posedge clk) begin
    if (reset) begin
      clearing  <= 1'b1;
      clear_row <= 8'd0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_write = clearing & ~reset;

endmodule
