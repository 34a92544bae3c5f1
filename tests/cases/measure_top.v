// ----------------------------------------------------------------------------
// measure_top.v
// Small top placing the small lane four times
// ----------------------------------------------------------------------------

module msl_top (clk, key0_valid, key1_valid, key2_valid, key3_valid,
                res0_valid, res1_valid, res2_valid, res3_valid);
  input  clk;
  input  key0_valid;
  input  key1_valid;
  input  key2_valid;
  input  key3_valid;
  output res0_valid;
  output res1_valid;
  output res2_valid;
  output res3_valid;

  wire [3:0] lane_key;
  wire [3:0] lane_result;

  // Lane 0
  BUFx2_ASAP7_75t_R key_buffer0 (.A(key0_valid), .Y(lane_key[0]));
  msl_lane u_lane0 (.clk(clk), .key_valid(lane_key[0]), .res_valid(lane_result[0]));
  BUFx2_ASAP7_75t_R result_buffer0 (.A(lane_result[0]), .Y(res0_valid));

  // Lane 1
  BUFx2_ASAP7_75t_R key_buffer1 (.A(key1_valid), .Y(lane_key[1]));
  msl_lane u_lane1 (.clk(clk), .key_valid(lane_key[1]), .res_valid(lane_result[1]));
  BUFx2_ASAP7_75t_R result_buffer1 (.A(lane_result[1]), .Y(res1_valid));

  // Lane 2
  BUFx2_ASAP7_75t_R key_buffer2 (.A(key2_valid), .Y(lane_key[2]));
  msl_lane u_lane2 (.clk(clk), .key_valid(lane_key[2]), .res_valid(lane_result[2]));
  BUFx2_ASAP7_75t_R result_buffer2 (.A(lane_result[2]), .Y(res2_valid));

  // Lane 3
  BUFx2_ASAP7_75t_R key_buffer3 (.A(key3_valid), .Y(lane_key[3]));
  msl_lane u_lane3 (.clk(clk), .key_valid(lane_key[3]), .res_valid(lane_result[3]));
  BUFx2_ASAP7_75t_R result_buffer3 (.A(lane_result[3]), .Y(res3_valid));
endmodule
