// ----------------------------------------------------------------------------
// measure_lane.v
// Small SLVT lane with one late clock branch
// ----------------------------------------------------------------------------

module msl_lane (clk, key_valid, res_valid);
  input  clk;
  input  key_valid;
  output res_valid;

  wire [9:0] late_clk;
  wire       valid_n;
  wire       hit_n;

  // Late clock branch
  BUFx2_ASAP7_75t_SL clock_delay0 (.A(clk), .Y(late_clk[0]));
  BUFx2_ASAP7_75t_SL clock_delay1 (.A(late_clk[0]), .Y(late_clk[1]));
  BUFx2_ASAP7_75t_SL clock_delay2 (.A(late_clk[1]), .Y(late_clk[2]));
  BUFx2_ASAP7_75t_SL clock_delay3 (.A(late_clk[2]), .Y(late_clk[3]));
  BUFx2_ASAP7_75t_SL clock_delay4 (.A(late_clk[3]), .Y(late_clk[4]));
  BUFx2_ASAP7_75t_SL clock_delay5 (.A(late_clk[4]), .Y(late_clk[5]));
  BUFx2_ASAP7_75t_SL clock_delay6 (.A(late_clk[5]), .Y(late_clk[6]));
  BUFx2_ASAP7_75t_SL clock_delay7 (.A(late_clk[6]), .Y(late_clk[7]));
  BUFx2_ASAP7_75t_SL clock_delay8 (.A(late_clk[7]), .Y(late_clk[8]));
  BUFx2_ASAP7_75t_SL clock_delay9 (.A(late_clk[8]), .Y(late_clk[9]));

  // Registers
  DFFHQNx1_ASAP7_75t_SL r1_valid (.CLK(clk), .D(key_valid), .QN(valid_n));
  DFFHQNx1_ASAP7_75t_SL r6_hit (.CLK(late_clk[9]), .D(valid_n), .QN(hit_n));
  INVx1_ASAP7_75t_SL result (.A(hit_n), .Y(res_valid));
endmodule
