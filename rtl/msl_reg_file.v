// ----------------------------------------------------------------------------
// msl_reg_file.v
// Command, status, result and window registers
// ----------------------------------------------------------------------------

module msl_reg_file #(
  parameter S = 20
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         abandon,
  input  wire         access,
  input  wire         access_write,
  input  wire [11:0]  access_address,
  input  wire [31:0]  access_data,
  output reg          access_done,
  output reg  [31:0]  access_read_data,
  output reg          command_start,
  output reg  [1:0]   command_opcode,
  output reg  [11:0]  arg_vlan,
  output reg  [15:0]  arg_index,
  output reg  [11:0]  arg_flags,
  output wire [127:0] arg_source,
  output wire [127:0] arg_group,
  output reg          window_request,
  output reg  [2:0]   window_space,
  output reg  [11:0]  window_entry,
  input  wire         engine_busy,
  input  wire         engine_ready,
  input  wire [3:0]   result_code,
  input  wire [10:0]  result_source,
  input  wire [10:0]  result_group,
  input  wire [12:0]  result_location,
  input  wire         window_busy,
  input  wire         window_done,
  input  wire [127:0] window_data
);

  // Register map
  localparam [11:0] ADDR_ID         = 12'h000;
  localparam [11:0] ADDR_STATUS     = 12'h001;
  localparam [11:0] ADDR_COMMAND    = 12'h002;
  localparam [11:0] ADDR_VLAN       = 12'h003;
  localparam [11:0] ADDR_INDEX      = 12'h004;
  localparam [11:0] ADDR_FLAGS      = 12'h005;
  localparam [11:0] ADDR_SOURCE     = 12'h008;
  localparam [11:0] ADDR_GROUP      = 12'h00C;
  localparam [11:0] ADDR_RESULT     = 12'h010;
  localparam [11:0] ADDR_LOCATION   = 12'h011;
  localparam [11:0] ADDR_WIN_INDEX  = 12'h020;
  localparam [11:0] ADDR_WIN_DATA   = 12'h028;
  localparam [31:0] BLOCK_ID        = 32'h4D534C01;
  localparam [7:0]  SIZE            = S;

  localparam        READS           = 20;

  reg  [127:0] window_word;
  reg          refused;
  reg          window_cut;
  wire         window_drop;
  reg  [31:0]  read_value;
  reg  [31:0]  read_value_q;
  reg  [READS-1:0]    read_select;
  wire [32*READS-1:0] read_sources;
  integer      i;
  wire         write_access;
  wire         read_access;
  wire [31:0]  write_value;
  wire [7:0]   argument_write;
  wire [7:0]   argument_clk;
  wire         small_argument_clk;
  wire         window_clk;
  wire [31:0]  status_value;
  wire [31:0]  result_value;
  wire [31:0]  location_value;
  wire [31:0]  win_index_value;

  assign write_access = access & access_write;
  assign read_access  = access & ~access_write;

  // Staged arguments
  // Gates open in reset and the shared write value is forced to zero, so the
  // reset reaches every staging register through one set of AND gates.
  assign write_value = reset ? 32'd0 : access_data;

  genvar word;
  generate
    for (word = 0; word < 4; word = word + 1) begin : g_argument
      assign argument_write[word]     = write_access & (access_address == ADDR_SOURCE + word);
      assign argument_write[word + 4] = write_access & (access_address == ADDR_GROUP + word);

      msl_clock_gate u_source_gate (
        .clk         (clk),
        .enable      (argument_write[word] | reset),
        .test_enable (scan_en),
        .gated_clk   (argument_clk[word])
      );

      msl_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (argument_write[word + 4] | reset),
        .test_enable (scan_en),
        .gated_clk   (argument_clk[word + 4])
      );

      reg [31:0] source_value;
      reg [31:0] group_value;

      always @(posedge argument_clk[word]) begin
        source_value <= write_value;
      end

      always @(posedge argument_clk[word + 4]) begin
        group_value <= write_value;
      end

      assign arg_source[32*word +: 32] = source_value;
      assign arg_group[32*word +: 32]  = group_value;
    end
  endgenerate

  msl_clock_gate u_small_argument_gate (
    .clk         (clk),
    .enable      (write_access | reset),
    .test_enable (scan_en),
    .gated_clk   (small_argument_clk)
  );

  always @(posedge small_argument_clk) begin
    if (reset | (access_address == ADDR_VLAN)) begin
      arg_vlan <= write_value[11:0];
    end
    if (reset | (access_address == ADDR_INDEX)) begin
      arg_index <= write_value[15:0];
    end
    if (reset | (access_address == ADDR_FLAGS)) begin
      arg_flags <= write_value[11:0];
    end
  end

  // Command, status and window control
  // A fetch whose request the core abandons is withdrawn: the request falls
  // at once, and one cycle later, when the engine can no longer start it,
  // a fetch that the engine has not started is dropped and the access is
  // done. A fetch that the engine has started ends with window_done as usual.
  assign window_drop = window_cut & ~window_busy & ~window_done;

  always @(posedge clk) begin
    if (reset) begin
      access_done    <= 1'b0;
      command_start  <= 1'b0;
      command_opcode <= 2'd0;
      refused        <= 1'b0;
      window_request <= 1'b0;
      window_cut     <= 1'b0;
      window_space   <= 3'd0;
      window_entry   <= 12'd0;
    end else begin
      command_start <= 1'b0;
      access_done   <= read_access | (write_access & (access_address != ADDR_WIN_INDEX)) | window_done |
                       window_drop;
      if (write_access & (access_address == ADDR_COMMAND)) begin
        if (engine_busy) begin
          refused <= 1'b1;
        end else begin
          command_start  <= 1'b1;
          command_opcode <= access_data[1:0];
        end
      end
      if (write_access & (access_address == ADDR_STATUS) & access_data[2]) begin
        refused <= 1'b0;
      end
      if (write_access & (access_address == ADDR_WIN_INDEX)) begin
        window_request <= 1'b1;
        window_space   <= access_data[18:16];
        window_entry   <= access_data[11:0];
      end
      if (abandon & window_request) begin
        window_request <= 1'b0;
        window_cut     <= 1'b1;
      end
      if (window_done | window_drop) begin
        window_request <= 1'b0;
        window_cut     <= 1'b0;
      end
    end
  end

  // Window data
  msl_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_done | reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always @(posedge window_clk) begin
    if (reset) begin
      window_word <= 128'd0;
    end else begin
      window_word <= window_data;
    end
  end

  // Read data
  assign status_value    = {16'd0, SIZE, result_code, 1'b0, refused, engine_ready, engine_busy};
  assign result_value    = {6'd0, result_group, result_source, result_code};
  assign location_value  = {19'd0, result_location};
  assign win_index_value = {13'd0, window_space, 4'd0, window_entry};

  // Read select
  // Decoded from the held address in the cycle before the access, so the
  // read data is an AND-OR of registered selects.
  always @(posedge clk) begin
    read_select[0]  <= (access_address == ADDR_ID);
    read_select[1]  <= (access_address == ADDR_STATUS);
    read_select[2]  <= (access_address == ADDR_VLAN);
    read_select[3]  <= (access_address == ADDR_INDEX);
    read_select[4]  <= (access_address == ADDR_FLAGS);
    read_select[5]  <= (access_address == ADDR_SOURCE);
    read_select[6]  <= (access_address == ADDR_SOURCE + 12'd1);
    read_select[7]  <= (access_address == ADDR_SOURCE + 12'd2);
    read_select[8]  <= (access_address == ADDR_SOURCE + 12'd3);
    read_select[9]  <= (access_address == ADDR_GROUP);
    read_select[10] <= (access_address == ADDR_GROUP + 12'd1);
    read_select[11] <= (access_address == ADDR_GROUP + 12'd2);
    read_select[12] <= (access_address == ADDR_GROUP + 12'd3);
    read_select[13] <= (access_address == ADDR_RESULT);
    read_select[14] <= (access_address == ADDR_LOCATION);
    read_select[15] <= (access_address == ADDR_WIN_INDEX);
    read_select[16] <= (access_address == ADDR_WIN_DATA);
    read_select[17] <= (access_address == ADDR_WIN_DATA + 12'd1);
    read_select[18] <= (access_address == ADDR_WIN_DATA + 12'd2);
    read_select[19] <= (access_address == ADDR_WIN_DATA + 12'd3);
  end

  assign read_sources = {
    window_word[127:96],
    window_word[95:64],
    window_word[63:32],
    window_word[31:0],
    win_index_value,
    location_value,
    result_value,
    arg_group[127:96],
    arg_group[95:64],
    arg_group[63:32],
    arg_group[31:0],
    arg_source[127:96],
    arg_source[95:64],
    arg_source[63:32],
    arg_source[31:0],
    {20'd0, arg_flags},
    {16'd0, arg_index},
    {20'd0, arg_vlan},
    status_value,
    BLOCK_ID
  };

  always @(*) begin
    read_value = 32'd0;
    for (i = 0; i < READS; i = i + 1) begin
      read_value = read_value | (read_sources[32*i +: 32] & {32{read_select[i]}});
    end
  end

  // The gathered value is registered, since its sources lie all over the
  // band. Write accesses answer zero. Not reset: the handshake holds its own
  // copy.
  always @(posedge clk) begin
    read_value_q <= read_value;
  end

  always @(posedge clk) begin
    if (access) begin
      access_read_data <= read_access ? read_value_q : 32'd0;
    end
  end

endmodule
