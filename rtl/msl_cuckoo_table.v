// ----------------------------------------------------------------------------
// msl_cuckoo_table.v
// Cuckoo table: hashes, held write, ways, stash, way select
// ----------------------------------------------------------------------------

module msl_cuckoo_table #(
  parameter S = 20
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        next_valid,
  input  wire [33:0] next_key,

  input  wire        lookup,
  input  wire [33:0] key,
  input  wire [33:0] stash_lower_key,
  input  wire [33:0] stash_upper_key,

  input  wire        load,
  input  wire        write_stash,
  input  wire [1:0]  write_way,
  input  wire [9:0]  write_index,
  input  wire [63:0] write_data,

  input  wire        clear_write,
  input  wire [7:0]  clear_row,

  output reg         hit,
  output reg  [15:0] index
);

  // ==========================================================================
  // Held write
  // ==========================================================================

  // Loaded from the pin registers while the slot is in R1 and written when
  // the same slot is in R4, so that every lane writes on one edge. A slot
  // without a cuckoo write leaves the word alone, so an idle slot behind a
  // write cannot drop it, and a second slot right after a write repeats it.
  // The word is cleared by reset and nothing is loaded while the tables are
  // cleared, so the clear sweep writes it to the banks without a mask.
  reg         hold_stash;
  reg  [1:0]  hold_way;
  reg  [9:0]  hold_index;
  reg  [63:0] hold_data;
  reg         r2_commit;
  reg         r3_commit;
  reg         r4_commit;
  wire        hold_clock;

  always @(posedge clk) begin
    if (reset) begin
      r2_commit <= 1'b0;
      r3_commit <= 1'b0;
      r4_commit <= 1'b0;
    end else begin
      r2_commit <= load;
      r3_commit <= r2_commit;
      r4_commit <= r3_commit;
    end
  end

  msl_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always @(posedge hold_clock) begin
    hold_stash <= write_stash;
    hold_way   <= write_way;
    hold_index <= write_index;
    if (reset) begin
      hold_data <= 64'd0;
    end else begin
      hold_data <= write_data;
    end
  end

  wire        commit_table;
  wire        commit_stash;
  wire [3:0]  commit_bank;
  wire [3:0]  commit_way;

  assign commit_table = r4_commit & ~hold_stash;
  assign commit_stash = r4_commit & hold_stash;

  assign commit_way[0] = commit_table & (hold_way == 2'd0);
  assign commit_way[1] = commit_table & (hold_way == 2'd1);
  assign commit_way[2] = commit_table & (hold_way == 2'd2);
  assign commit_way[3] = commit_table & (hold_way == 2'd3);

  assign commit_bank[0] = (hold_index[9:8] == 2'd0);
  assign commit_bank[1] = (hold_index[9:8] == 2'd1);
  assign commit_bank[2] = (hold_index[9:8] == 2'd2);
  assign commit_bank[3] = (hold_index[9:8] == 2'd3);

  // ==========================================================================
  // R4: index hashes
  // ==========================================================================

  // The key is hashed as its IDs are formed, so that R5 only selects the
  // registered index against the held write.
  wire [9:0] hash_index [0:3];
  wire       hash_clock;

  msl_clock_gate u_hash_gate (
    .clk         (clk),
    .enable      (next_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (hash_clock)
  );

  genvar way;
  generate
    for (way = 0; way < 4; way = way + 1) begin : g_hash
      localparam [9:0] POLY = (way == 0) ? 10'h233 :
                              (way == 1) ? 10'h3D9 :
                              (way == 2) ? 10'h175 :
                                           10'h2B9;

      wire [9:0] next_index;
      reg  [9:0] current_index;

      msl_cuckoo_hash #(.POLY(POLY)) u_hash (
        .key   (next_key),
        .index (next_index)
      );

      always @(posedge hash_clock) begin
        current_index <= next_index;
      end

      assign hash_index[way] = current_index;
    end
  endgenerate

  // ==========================================================================
  // R5: bank control and ways
  // ==========================================================================

  wire [3:0]  way_hit;
  wire [15:0] way_index [0:3];

  generate
    for (way = 0; way < 4; way = way + 1) begin : g_way
      wire [3:0] bank_read;
      wire [3:0] bank_write;
      wire [3:0] bank_enable;
      wire [7:0] macro_address;

      assign bank_read[0] = lookup & (hash_index[way][9:8] == 2'd0);
      assign bank_read[1] = lookup & (hash_index[way][9:8] == 2'd1);
      assign bank_read[2] = lookup & (hash_index[way][9:8] == 2'd2);
      assign bank_read[3] = lookup & (hash_index[way][9:8] == 2'd3);

      assign bank_write  = {4{clear_write}} | ({4{commit_way[way]}} & commit_bank);
      assign bank_enable = bank_write | bank_read;

      assign macro_address = clear_write ? clear_row : (commit_table ? hold_index[7:0] : hash_index[way][7:0]);

      msl_cuckoo_way u_way (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .lookup           (lookup),
        .key              (key),
        .bank             (hash_index[way][9:8]),
        .macro_address    (macro_address),
        .macro_enable     (bank_enable),
        .macro_write      (bank_write),
        .macro_write_data (hold_data),
        .hit              (way_hit[way]),
        .index            (way_index[way])
      );
    end
  endgenerate

  // ==========================================================================
  // Stash
  // ==========================================================================

  wire        stash_hit;
  wire [15:0] stash_index;

  msl_cuckoo_stash #(.S(S)) u_stash (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .lookup      (lookup),
    .lower_key   (stash_lower_key),
    .upper_key   (stash_upper_key),
    .write       (commit_stash),
    .write_index (hold_index[5:0]),
    .write_data  (hold_data),
    .hit         (stash_hit),
    .index       (stash_index)
  );

  // ==========================================================================
  // R7: way select
  // ==========================================================================

  // A key moved by the update engine can sit in two places for a while, with
  // the same word in both, so the lowest way wins.
  reg  [15:0] select_index;
  reg         r6_lookup;
  reg         r5_lookup;
  wire        select_clock;

  always @(*) begin
    if (way_hit[0]) begin
      select_index = way_index[0];
    end else if (way_hit[1]) begin
      select_index = way_index[1];
    end else if (way_hit[2]) begin
      select_index = way_index[2];
    end else if (way_hit[3]) begin
      select_index = way_index[3];
    end else begin
      select_index = stash_index;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      r5_lookup <= 1'b0;
      r6_lookup <= 1'b0;
    end else begin
      r5_lookup <= lookup;
      r6_lookup <= r5_lookup;
    end
  end

  always @(posedge clk) begin
    hit <= (|way_hit) | stash_hit;
  end

  msl_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (r6_lookup | reset),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always @(posedge select_clock) begin
    index <= select_index;
  end

endmodule
