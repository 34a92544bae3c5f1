// ----------------------------------------------------------------------------
// msl_lane.v
// Lookup lane partition
// ----------------------------------------------------------------------------

module msl_lane #(
  parameter S = 20
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  // Chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]   scan_out,

  input  wire         key_valid,
  input  wire [11:0]  key_vlan,
  input  wire [127:0] key_src,
  input  wire [127:0] key_grp,
  input  wire [7:0]   key_tag,
  input  wire         key_slot,

  input  wire         wr_fold_en,
  input  wire         wr_fold_table,
  input  wire [10:0]  wr_fold_id,
  input  wire [127:0] wr_fold_data,
  input  wire         wr_cuckoo_en,
  input  wire         wr_cuckoo_stash,
  input  wire [1:0]   wr_cuckoo_way,
  input  wire [9:0]   wr_cuckoo_index,
  input  wire [63:0]  wr_cuckoo_data,

  output wire         res_valid,
  output wire [7:0]   res_tag,
  output wire         res_hit,
  output wire [15:0]  res_index,
  output wire [3:0]   res_status
);

  assign scan_out = 8'd0;

  // ==========================================================================
  // Reset and clear sweep
  // ==========================================================================

  reg  reset;
  wire clearing;
  wire clear_write;
  wire [7:0] clear_row;

  always @(posedge clk) begin
    reset <= ~rst_n;
  end

  msl_lane_clear u_clear (
    .clk         (clk),
    .reset       (reset),
    .clearing    (clearing),
    .clear_write (clear_write),
    .clear_row   (clear_row)
  );

  // ==========================================================================
  // R1: key and write bus pin registers
  // ==========================================================================

  reg          r1_valid;
  reg          r1_slot;
  reg          r1_cleared;
  reg  [11:0]  r1_vlan;
  reg  [127:0] r1_source;
  reg  [127:0] r1_group;
  reg  [127:0] r1_source_stash_lower;
  reg  [127:0] r1_source_stash_upper;
  reg  [127:0] r1_group_stash_lower;
  reg  [127:0] r1_group_stash_upper;
  reg  [7:0]   r1_tag;

  // A key is answered as cleared when the sweep was running in its pin
  // cycle, so keys from the first cycle after the sweep are looked up.
  always @(posedge clk) begin
    if (reset) begin
      r1_valid   <= 1'b0;
      r1_slot    <= 1'b0;
      r1_cleared <= 1'b1;
    end else begin
      r1_valid   <= key_valid;
      r1_slot    <= key_slot;
      r1_cleared <= clearing;
    end
  end

  // Each address is captured three times: one copy feeds the hashes and the
  // copies beside the banks, the others one half of the stash compare each.
  always @(posedge clk) begin
    r1_vlan               <= key_vlan;
    r1_source             <= key_src;
    r1_group              <= key_grp;
    r1_source_stash_lower <= key_src;
    r1_source_stash_upper <= key_src;
    r1_group_stash_lower  <= key_grp;
    r1_group_stash_upper  <= key_grp;
    r1_tag                <= key_tag;
  end

  reg          fold_write_enable;
  reg          fold_write_table;
  reg  [10:0]  fold_write_id;
  reg  [127:0] fold_write_data;
  reg          cuckoo_write_enable;
  reg          cuckoo_write_stash;
  reg  [1:0]   cuckoo_write_way;
  reg  [9:0]   cuckoo_write_index;
  reg  [63:0]  cuckoo_write_data;

  always @(posedge clk) begin
    if (reset) begin
      fold_write_enable   <= 1'b0;
      cuckoo_write_enable <= 1'b0;
    end else begin
      fold_write_enable   <= wr_fold_en;
      cuckoo_write_enable <= wr_cuckoo_en;
    end
  end

  always @(posedge clk) begin
    fold_write_table   <= wr_fold_table;
    fold_write_id      <= wr_fold_id;
    fold_write_data    <= wr_fold_data;
    cuckoo_write_stash <= wr_cuckoo_stash;
    cuckoo_write_way   <= wr_cuckoo_way;
    cuckoo_write_index <= wr_cuckoo_index;
    cuckoo_write_data  <= wr_cuckoo_data;
  end

  // ==========================================================================
  // Lookup and write requests
  // ==========================================================================

  // A key in an update slot is not looked up, and writes that arrive during
  // the clear sweep are dropped.
  wire         r1_lookup;
  wire         fold_write;
  wire         source_write;
  wire         group_write;
  wire         cuckoo_load;
  wire [127:0] fold_macro_data;

  assign r1_lookup    = r1_valid & ~r1_slot & ~r1_cleared;
  assign fold_write   = r1_slot & fold_write_enable & ~r1_cleared;
  assign source_write = fold_write & ~fold_write_table;
  assign group_write  = fold_write & fold_write_table;
  assign cuckoo_load  = r1_slot & cuckoo_write_enable & ~r1_cleared;

  assign fold_macro_data = {128{~clear_write}} & fold_write_data;

  // ==========================================================================
  // R2 to R4: fold tables
  // ==========================================================================

  wire        source_found;
  wire [10:0] source_next_id;
  wire [10:0] source_id;
  wire [10:0] source_stash_lower_id;
  wire [10:0] source_stash_upper_id;
  wire        group_found;
  wire [10:0] group_next_id;
  wire [10:0] group_id;
  wire [10:0] group_stash_lower_id;
  wire [10:0] group_stash_upper_id;

  msl_fold_table #(.S(S)) u_source (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .lookup              (r1_lookup),
    .address             (r1_source),
    .stash_lower_address (r1_source_stash_lower),
    .stash_upper_address (r1_source_stash_upper),
    .write               (source_write),
    .write_id            (fold_write_id),
    .write_data          (fold_write_data),
    .macro_write_data    (fold_macro_data),
    .clear_write         (clear_write),
    .clear_row           (clear_row),
    .found               (source_found),
    .next_id             (source_next_id),
    .id                  (source_id),
    .stash_lower_id      (source_stash_lower_id),
    .stash_upper_id      (source_stash_upper_id)
  );

  msl_fold_table #(.S(S)) u_group (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .lookup              (r1_lookup),
    .address             (r1_group),
    .stash_lower_address (r1_group_stash_lower),
    .stash_upper_address (r1_group_stash_upper),
    .write               (group_write),
    .write_id            (fold_write_id),
    .write_data          (fold_write_data),
    .macro_write_data    (fold_macro_data),
    .clear_write         (clear_write),
    .clear_row           (clear_row),
    .found               (group_found),
    .next_id             (group_next_id),
    .id                  (group_id),
    .stash_lower_id      (group_stash_lower_id),
    .stash_upper_id      (group_stash_upper_id)
  );

  // ==========================================================================
  // R2 to R4: key fields carried beside the fold lookup
  // ==========================================================================

  reg         r2_valid;
  reg         r2_slot;
  reg  [11:0] r2_vlan;
  reg  [7:0]  r2_tag;
  reg         r2_cleared;
  wire        r2_clock;

  always @(posedge clk) begin
    if (reset) begin
      r2_valid <= 1'b0;
      r2_slot  <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
      r2_slot  <= r1_slot;
    end
  end

  msl_clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (r1_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (r2_clock)
  );

  always @(posedge r2_clock) begin
    r2_vlan    <= r1_vlan;
    r2_tag     <= r1_tag;
    r2_cleared <= r1_cleared;
  end

  reg         r3_valid;
  reg         r3_slot;
  reg  [11:0] r3_vlan;
  reg  [7:0]  r3_tag;
  reg         r3_cleared;
  wire        r3_clock;

  always @(posedge clk) begin
    if (reset) begin
      r3_valid <= 1'b0;
      r3_slot  <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
      r3_slot  <= r2_slot;
    end
  end

  msl_clock_gate u_r3_gate (
    .clk         (clk),
    .enable      (r2_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (r3_clock)
  );

  always @(posedge r3_clock) begin
    r3_vlan    <= r2_vlan;
    r3_tag     <= r2_tag;
    r3_cleared <= r2_cleared;
  end

  reg         r4_valid;
  reg         r4_slot;
  reg  [11:0] r4_vlan;
  reg  [11:0] r4_stash_lower_vlan;
  reg  [11:0] r4_stash_upper_vlan;
  reg  [7:0]  r4_tag;
  reg         r4_cleared;
  wire        r4_clock;

  always @(posedge clk) begin
    if (reset) begin
      r4_valid <= 1'b0;
      r4_slot  <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
      r4_slot  <= r3_slot;
    end
  end

  msl_clock_gate u_r4_gate (
    .clk         (clk),
    .enable      (r3_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (r4_clock)
  );

  always @(posedge r4_clock) begin
    r4_vlan             <= r3_vlan;
    r4_stash_lower_vlan <= r3_vlan;
    r4_stash_upper_vlan <= r3_vlan;
    r4_tag              <= r3_tag;
    r4_cleared          <= r3_cleared;
  end

  // ==========================================================================
  // R5 to R7: cuckoo table
  // ==========================================================================

  wire        r4_lookup;
  wire        cuckoo_hit;
  wire [15:0] cuckoo_index;

  assign r4_lookup = r4_valid & ~r4_slot & ~r4_cleared & source_found & group_found;

  msl_cuckoo_table #(.S(S)) u_cuckoo (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .next_valid      (r3_valid),
    .next_key        ({r3_vlan, source_next_id, group_next_id}),
    .lookup          (r4_lookup),
    .key             ({r4_vlan, source_id, group_id}),
    .stash_lower_key ({r4_stash_lower_vlan, source_stash_lower_id, group_stash_lower_id}),
    .stash_upper_key ({r4_stash_upper_vlan, source_stash_upper_id, group_stash_upper_id}),
    .load            (cuckoo_load),
    .write_stash     (cuckoo_write_stash),
    .write_way       (cuckoo_write_way),
    .write_index     (cuckoo_write_index),
    .write_data      (cuckoo_write_data),
    .clear_write     (clear_write),
    .clear_row       (clear_row),
    .hit             (cuckoo_hit),
    .index           (cuckoo_index)
  );

  // ==========================================================================
  // R5 to R7: key fields carried beside the cuckoo lookup
  // ==========================================================================

  reg         r5_valid;
  reg  [7:0]  r5_tag;
  reg         r5_slot;
  reg         r5_cleared;
  reg         r5_source_miss;
  reg         r5_group_miss;
  wire        r5_clock;

  always @(posedge clk) begin
    if (reset) begin
      r5_valid <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
    end
  end

  msl_clock_gate u_r5_gate (
    .clk         (clk),
    .enable      (r4_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (r5_clock)
  );

  always @(posedge r5_clock) begin
    r5_tag         <= r4_tag;
    r5_slot        <= r4_slot;
    r5_cleared     <= r4_cleared;
    r5_source_miss <= ~source_found;
    r5_group_miss  <= ~group_found;
  end

  reg         r6_valid;
  reg  [7:0]  r6_tag;
  reg         r6_slot;
  reg         r6_cleared;
  reg         r6_source_miss;
  reg         r6_group_miss;
  wire        r6_clock;

  always @(posedge clk) begin
    if (reset) begin
      r6_valid <= 1'b0;
    end else begin
      r6_valid <= r5_valid;
    end
  end

  msl_clock_gate u_r6_gate (
    .clk         (clk),
    .enable      (r5_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (r6_clock)
  );

  always @(posedge r6_clock) begin
    r6_tag         <= r5_tag;
    r6_slot        <= r5_slot;
    r6_cleared     <= r5_cleared;
    r6_source_miss <= r5_source_miss;
    r6_group_miss  <= r5_group_miss;
  end

  reg         r7_valid;
  reg  [7:0]  r7_tag;
  reg         r7_slot;
  reg         r7_cleared;
  reg         r7_source_miss;
  reg         r7_group_miss;
  wire        r7_clock;

  always @(posedge clk) begin
    if (reset) begin
      r7_valid <= 1'b0;
    end else begin
      r7_valid <= r6_valid;
    end
  end

  msl_clock_gate u_r7_gate (
    .clk         (clk),
    .enable      (r6_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (r7_clock)
  );

  always @(posedge r7_clock) begin
    r7_tag         <= r6_tag;
    r7_slot        <= r6_slot;
    r7_cleared     <= r6_cleared;
    r7_source_miss <= r6_source_miss;
    r7_group_miss  <= r6_group_miss;
  end

  // ==========================================================================
  // R8 and R9: result
  // ==========================================================================

  msl_lane_result u_result (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .valid       (r7_valid),
    .tag         (r7_tag),
    .slot        (r7_slot),
    .cleared     (r7_cleared),
    .source_miss (r7_source_miss),
    .group_miss  (r7_group_miss),
    .hit         (cuckoo_hit),
    .index       (cuckoo_index),
    .res_valid   (res_valid),
    .res_tag     (res_tag),
    .res_hit     (res_hit),
    .res_index   (res_index),
    .res_status  (res_status)
  );

endmodule
