// ----------------------------------------------------------------------------
// msl_top.v
// MLD snooping lookup, four lanes and update engine
// ----------------------------------------------------------------------------

module msl_top #(
  parameter S = 20
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reg_clk,
  input  wire         reg_rst_n,
  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [11:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,
  input  wire         key_slot,
  input  wire         key0_valid,
  input  wire [11:0]  key0_vlan,
  input  wire [127:0] key0_src,
  input  wire [127:0] key0_grp,
  input  wire [7:0]   key0_tag,
  input  wire         key1_valid,
  input  wire [11:0]  key1_vlan,
  input  wire [127:0] key1_src,
  input  wire [127:0] key1_grp,
  input  wire [7:0]   key1_tag,
  input  wire         key2_valid,
  input  wire [11:0]  key2_vlan,
  input  wire [127:0] key2_src,
  input  wire [127:0] key2_grp,
  input  wire [7:0]   key2_tag,
  input  wire         key3_valid,
  input  wire [11:0]  key3_vlan,
  input  wire [127:0] key3_src,
  input  wire [127:0] key3_grp,
  input  wire [7:0]   key3_tag,
  output wire         res0_valid,
  output wire [7:0]   res0_tag,
  output wire         res0_hit,
  output wire [15:0]  res0_index,
  output wire [3:0]   res0_status,
  output wire         res1_valid,
  output wire [7:0]   res1_tag,
  output wire         res1_hit,
  output wire [15:0]  res1_index,
  output wire [3:0]   res1_status,
  output wire         res2_valid,
  output wire [7:0]   res2_tag,
  output wire         res2_hit,
  output wire [15:0]  res2_index,
  output wire [3:0]   res2_status,
  output wire         res3_valid,
  output wire [7:0]   res3_tag,
  output wire         res3_hit,
  output wire [15:0]  res3_index,
  output wire [3:0]   res3_status,
  input  wire         scan_en,
  input  wire [39:0]  scan_in,
  output wire [39:0]  scan_out
);

  wire         core_reset;
  wire         engine_reset;
  wire         reg_reset;
  wire [3:0]   lane_rst_n;

  wire         request;
  wire         request_sequence;
  wire         request_write;
  wire [11:0]  request_address;
  wire [31:0]  request_data;
  wire         answer;
  wire         answer_sequence;
  wire         core_alive;
  wire [31:0]  answer_data;

  wire         access;
  wire         access_write;
  wire [11:0]  access_address;
  wire [31:0]  access_data;
  wire         access_done;
  wire [31:0]  access_read_data;

  wire         command_start;
  wire [1:0]   command_opcode;
  wire [11:0]  arg_vlan;
  wire [15:0]  arg_index;
  wire [11:0]  arg_flags;
  wire [127:0] arg_source;
  wire [127:0] arg_group;
  wire         engine_busy;
  wire         engine_ready;
  wire [3:0]   result_code;
  wire [10:0]  result_source;
  wire [10:0]  result_group;
  wire [12:0]  result_location;
  wire         window_request;
  wire [2:0]   window_space;
  wire [11:0]  window_entry;
  wire         window_done;
  wire         window_busy;
  wire         access_abandon;
  wire [127:0] window_data;

  wire         wr_fold_en;
  wire         wr_fold_table;
  wire [10:0]  wr_fold_id;
  wire [127:0] wr_fold_data;
  wire         wr_cuckoo_en;
  wire         wr_cuckoo_stash;
  wire [1:0]   wr_cuckoo_way;
  wire [9:0]   wr_cuckoo_index;
  wire [63:0]  wr_cuckoo_data;

  // Resets
  msl_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .core_reset   (core_reset),
    .engine_reset (engine_reset),
    .lane_rst_n   (lane_rst_n),
    .reg_reset    (reg_reset)
  );

  // Register port
  msl_reg_front u_reg_front (
    .reg_clk          (reg_clk),
    .reset            (reg_reset),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .request          (request),
    .request_sequence (request_sequence),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .answer           (answer),
    .answer_sequence  (answer_sequence),
    .core_alive       (core_alive),
    .answer_data      (answer_data)
  );

  msl_reg_core u_reg_core (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .request          (request),
    .request_sequence (request_sequence),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .answer           (answer),
    .answer_sequence  (answer_sequence),
    .core_alive       (core_alive),
    .answer_data      (answer_data),
    .abandon          (access_abandon),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_read_data (access_read_data)
  );

  msl_reg_file #(
    .S (S)
  ) u_reg_file (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .abandon          (access_abandon),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_read_data (access_read_data),
    .command_start    (command_start),
    .command_opcode   (command_opcode),
    .arg_vlan         (arg_vlan),
    .arg_index        (arg_index),
    .arg_flags        (arg_flags),
    .arg_source       (arg_source),
    .arg_group        (arg_group),
    .window_request   (window_request),
    .window_space     (window_space),
    .window_entry     (window_entry),
    .engine_busy      (engine_busy),
    .engine_ready     (engine_ready),
    .result_code      (result_code),
    .result_source    (result_source),
    .result_group     (result_group),
    .result_location  (result_location),
    .window_busy      (window_busy),
    .window_done      (window_done),
    .window_data      (window_data)
  );

  // Update engine
  msl_engine #(
    .S (S)
  ) u_engine (
    .clk             (clk),
    .reset           (engine_reset),
    .scan_en         (scan_en),
    .key_slot        (key_slot),
    .command_start   (command_start),
    .command_opcode  (command_opcode),
    .arg_vlan        (arg_vlan),
    .arg_index       (arg_index),
    .arg_flags       (arg_flags),
    .arg_source      (arg_source),
    .arg_group       (arg_group),
    .busy            (engine_busy),
    .ready           (engine_ready),
    .result_code     (result_code),
    .result_source   (result_source),
    .result_group    (result_group),
    .result_location (result_location),
    .window_request  (window_request),
    .window_space    (window_space),
    .window_entry    (window_entry),
    .window_done     (window_done),
    .window_busy     (window_busy),
    .window_data     (window_data),
    .wr_fold_en      (wr_fold_en),
    .wr_fold_table   (wr_fold_table),
    .wr_fold_id      (wr_fold_id),
    .wr_fold_data    (wr_fold_data),
    .wr_cuckoo_en    (wr_cuckoo_en),
    .wr_cuckoo_stash (wr_cuckoo_stash),
    .wr_cuckoo_way   (wr_cuckoo_way),
    .wr_cuckoo_index (wr_cuckoo_index),
    .wr_cuckoo_data  (wr_cuckoo_data)
  );

  // Lanes
  msl_lane u_lane0 (
    .clk             (clk),
    .rst_n           (lane_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .key_valid       (key0_valid),
    .key_vlan        (key0_vlan),
    .key_src         (key0_src),
    .key_grp         (key0_grp),
    .key_tag         (key0_tag),
    .key_slot        (key_slot),
    .wr_fold_en      (wr_fold_en),
    .wr_fold_table   (wr_fold_table),
    .wr_fold_id      (wr_fold_id),
    .wr_fold_data    (wr_fold_data),
    .wr_cuckoo_en    (wr_cuckoo_en),
    .wr_cuckoo_stash (wr_cuckoo_stash),
    .wr_cuckoo_way   (wr_cuckoo_way),
    .wr_cuckoo_index (wr_cuckoo_index),
    .wr_cuckoo_data  (wr_cuckoo_data),
    .res_valid       (res0_valid),
    .res_tag         (res0_tag),
    .res_hit         (res0_hit),
    .res_index       (res0_index),
    .res_status      (res0_status)
  );

  msl_lane u_lane1 (
    .clk             (clk),
    .rst_n           (lane_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .key_valid       (key1_valid),
    .key_vlan        (key1_vlan),
    .key_src         (key1_src),
    .key_grp         (key1_grp),
    .key_tag         (key1_tag),
    .key_slot        (key_slot),
    .wr_fold_en      (wr_fold_en),
    .wr_fold_table   (wr_fold_table),
    .wr_fold_id      (wr_fold_id),
    .wr_fold_data    (wr_fold_data),
    .wr_cuckoo_en    (wr_cuckoo_en),
    .wr_cuckoo_stash (wr_cuckoo_stash),
    .wr_cuckoo_way   (wr_cuckoo_way),
    .wr_cuckoo_index (wr_cuckoo_index),
    .wr_cuckoo_data  (wr_cuckoo_data),
    .res_valid       (res1_valid),
    .res_tag         (res1_tag),
    .res_hit         (res1_hit),
    .res_index       (res1_index),
    .res_status      (res1_status)
  );

  msl_lane u_lane2 (
    .clk             (clk),
    .rst_n           (lane_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .key_valid       (key2_valid),
    .key_vlan        (key2_vlan),
    .key_src         (key2_src),
    .key_grp         (key2_grp),
    .key_tag         (key2_tag),
    .key_slot        (key_slot),
    .wr_fold_en      (wr_fold_en),
    .wr_fold_table   (wr_fold_table),
    .wr_fold_id      (wr_fold_id),
    .wr_fold_data    (wr_fold_data),
    .wr_cuckoo_en    (wr_cuckoo_en),
    .wr_cuckoo_stash (wr_cuckoo_stash),
    .wr_cuckoo_way   (wr_cuckoo_way),
    .wr_cuckoo_index (wr_cuckoo_index),
    .wr_cuckoo_data  (wr_cuckoo_data),
    .res_valid       (res2_valid),
    .res_tag         (res2_tag),
    .res_hit         (res2_hit),
    .res_index       (res2_index),
    .res_status      (res2_status)
  );

  msl_lane u_lane3 (
    .clk             (clk),
    .rst_n           (lane_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .key_valid       (key3_valid),
    .key_vlan        (key3_vlan),
    .key_src         (key3_src),
    .key_grp         (key3_grp),
    .key_tag         (key3_tag),
    .key_slot        (key_slot),
    .wr_fold_en      (wr_fold_en),
    .wr_fold_table   (wr_fold_table),
    .wr_fold_id      (wr_fold_id),
    .wr_fold_data    (wr_fold_data),
    .wr_cuckoo_en    (wr_cuckoo_en),
    .wr_cuckoo_stash (wr_cuckoo_stash),
    .wr_cuckoo_way   (wr_cuckoo_way),
    .wr_cuckoo_index (wr_cuckoo_index),
    .wr_cuckoo_data  (wr_cuckoo_data),
    .res_valid       (res3_valid),
    .res_tag         (res3_tag),
    .res_hit         (res3_hit),
    .res_index       (res3_index),
    .res_status      (res3_status)
  );

  // Top scan chains are stitched after placement
  assign scan_out[39:32] = 8'd0;

endmodule
