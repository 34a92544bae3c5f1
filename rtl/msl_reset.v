// ----------------------------------------------------------------------------
// msl_reset.v
// Reset synchronizers and lane reset distribution
// ----------------------------------------------------------------------------

module msl_reset (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       reg_clk,
  input  wire       reg_rst_n,
  output wire       core_reset,
  output wire       engine_reset,
  output wire [3:0] lane_rst_n,
  output wire       reg_reset
);

  wire       core_rst_n_sync;
  wire       reg_rst_n_sync;
  reg        core_rst_n_top;
  reg        engine_rst_n;
  reg        lane0_rst_n;
  reg        lane1_rst_n;
  reg        lane2_rst_n;
  reg        lane3_rst_n;

  // Synchronizers
  msl_sync #(
    .WIDTH (1)
  ) u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  msl_sync #(
    .WIDTH (1)
  ) u_reg_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_rst_n_sync)
  );

  // Distribution registers
  // One register per lane, placed at the south edge of the top band above
  // its lane. The register port and the engine take registers of the same
  // depth, one each, to split the reset's fan-out.
  always @(posedge clk) begin
    core_rst_n_top <= core_rst_n_sync;
    engine_rst_n   <= core_rst_n_sync;
    lane0_rst_n    <= core_rst_n_sync;
    lane1_rst_n    <= core_rst_n_sync;
    lane2_rst_n    <= core_rst_n_sync;
    lane3_rst_n    <= core_rst_n_sync;
  end

  assign core_reset   = ~core_rst_n_top;
  assign engine_reset = ~engine_rst_n;
  assign lane_rst_n   = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
  assign reg_reset    = ~reg_rst_n_sync;

endmodule
