// ----------------------------------------------------------------------------
// measure_lane_sram.v
// Small lane with a cuckoo SRAM clocked with its registers
// ----------------------------------------------------------------------------

module msl_lane (clk, key_valid, res_valid);
  input  clk;
  input  key_valid;
  output res_valid;

  wire valid_n;
  wire hit_n;

  // Registers
  DFFHQNx1_ASAP7_75t_SL r1_valid (.CLK(clk), .D(key_valid), .QN(valid_n));
  DFFHQNx1_ASAP7_75t_SL r6_hit (.CLK(clk), .D(valid_n), .QN(hit_n));
  INVx1_ASAP7_75t_SL result (.A(hit_n), .Y(res_valid));

  // Cuckoo SRAM on the register edge, 60 ps after its aim
  fakeram_256x64 u_macro (.clk(clk), .ce_in(valid_n), .we_in(key_valid));
endmodule
