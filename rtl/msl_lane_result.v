// ----------------------------------------------------------------------------
// msl_lane_result.v
// Result formation and output registers
// ----------------------------------------------------------------------------

module msl_lane_result (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        valid,
  input  wire [7:0]  tag,
  input  wire        slot,
  input  wire        cleared,
  input  wire        source_miss,
  input  wire        group_miss,
  input  wire        hit,
  input  wire [15:0] index,

  output reg         res_valid,
  output reg  [7:0]  res_tag,
  output reg         res_hit,
  output reg  [15:0] res_index,
  output reg  [3:0]  res_status
);

  // ==========================================================================
  // R8: status and result
  // ==========================================================================

  reg  [3:0]  status;
  reg         r8_valid;
  reg  [7:0]  r8_tag;
  reg         r8_hit;
  reg  [15:0] r8_index;
  reg  [3:0]  r8_status;
  wire        r8_clock;

  always @(*) begin
    if (slot) begin
      status = 4'b0100;
    end else if (cleared) begin
      status = 4'b0011;
    end else begin
      status = {2'b00, group_miss, source_miss};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      r8_valid <= 1'b0;
    end else begin
      r8_valid <= valid;
    end
  end

  msl_clock_gate u_r8_gate (
    .clk         (clk),
    .enable      (valid | reset),
    .test_enable (scan_en),
    .gated_clk   (r8_clock)
  );

  // A cuckoo hit exists only for a key that was looked up and found in both
  // fold tables, so it needs no further qualification here.
  always @(posedge r8_clock) begin
    r8_tag    <= tag;
    r8_hit    <= hit;
    r8_index  <= {16{hit}} & index;
    r8_status <= status;
  end

  // ==========================================================================
  // R9: output registers
  // ==========================================================================

  // Outputs return to zero on the edge after the last result, so the gate
  // stays open for one cycle more than the result. A reset drops the result
  // in R8 together with its valid.
  wire output_valid;
  wire output_clock;

  assign output_valid = r8_valid & ~reset;

  always @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= r8_valid;
    end
  end

  msl_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (r8_valid | res_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always @(posedge output_clock) begin
    res_tag    <= {8{output_valid}} & r8_tag;
    res_hit    <= output_valid & r8_hit;
    res_index  <= {16{output_valid}} & r8_index;
    res_status <= {4{output_valid}} & r8_status;
  end

endmodule
