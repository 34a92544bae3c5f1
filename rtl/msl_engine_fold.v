// ----------------------------------------------------------------------------
// msl_engine_fold.v
// Fold table shadow and stash copy
// ----------------------------------------------------------------------------

module msl_engine_fold #(
  parameter S = 20
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         clear,
  input  wire         clear_rows,
  input  wire [7:0]   clear_row,
  input  wire [127:0] address,
  input  wire         lookup,
  input  wire         scan_start,
  input  wire         scan_compare,
  input  wire [4:0]   scan_index_next,
  input  wire         scan_shift,
  input  wire         window_load,
  input  wire [4:0]   window_entry,
  input  wire         access_read,
  input  wire         access_write,
  input  wire [9:0]   access_id,
  input  wire         stash_write,
  input  wire [127:0] write_data,
  output reg          found,
  output reg  [10:0]  found_id,
  output reg          allocate_ok,
  output reg  [10:0]  allocate_id,
  output wire [127:0] read_entry,
  output wire [127:0] stash_entry
);

  reg  [7:0]   row [0:1];
  reg  [15:0]  quarter_match;
  reg  [15:0]  quarter_free;
  wire [3:0]   slot_match;
  wire [3:0]   slot_free;
  reg          lookup_valid;
  reg  [1:0]   read_valid;
  reg          read_way;
  reg          read_bank;
  reg  [4:0]   scan_index;
  reg  [4*S-1:0] scan_select;
  reg  [4*S-1:0] window_select;
  reg          scan_taken;
  reg  [4:0]   scan_taken_index;
  reg          scan_valid;
  reg  [3:0]   scan_quarter;
  reg  [4:0]   scan_last;
  reg          stash_found;
  reg  [4:0]   stash_found_index;
  reg  [7:0]   partial_row0 [0:3];
  reg  [7:0]   partial_row1 [0:3];
  wire [7:0]   hash_row [0:1];
  wire [255:0] read_row [0:1];
  wire [255:0] write_row [0:1];
  wire [1:0]   macro_enable;
  wire [1:0]   macro_write;
  wire [7:0]   macro_row [0:1];
  wire [127:0] candidate [0:3];
  wire [15:0]  candidate_match;
  wire [15:0]  candidate_free;
  wire         stash_free_any;
  wire [4:0]   stash_free_index;
  integer      i;
  wire [S-1:0] stash_valid;
  wire         stash_match;
  wire [1:0]   match_slot;
  wire [1:0]   free_slot;

  // Row hashes
  // The hash is linear, so each quarter of the address is hashed alone and
  // the four partial rows are added in the next cycle. This keeps the XOR
  // trees off the wide fan-out of the command copy.
  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_quarter
      wire [127:0] part;
      wire [7:0]   part_row0;
      wire [7:0]   part_row1;

      localparam [127:0] MASK = {96'd0, 32'hFFFFFFFF} << (32 * q);

      assign part = address & MASK;

      msl_fold_hash #(
        .POLY (8'h07)
      ) u_hash0 (
        .address (part),
        .row     (part_row0)
      );

      msl_fold_hash #(
        .POLY (8'h1D)
      ) u_hash1 (
        .address (part),
        .row     (part_row1)
      );

      always @(posedge clk) begin
        partial_row0[q] <= part_row0;
        partial_row1[q] <= part_row1;
      end
    end
  endgenerate

  assign hash_row[0] = partial_row0[0] ^ partial_row0[1] ^ partial_row0[2] ^ partial_row0[3];
  assign hash_row[1] = partial_row1[0] ^ partial_row1[1] ^ partial_row1[2] ^ partial_row1[3];

  always @(posedge clk) begin
    row[0] <= hash_row[0];
    row[1] <= hash_row[1];
  end

  // Shadow macros, one per way, bank 1 in the upper half of a row
  genvar w;
  generate
    for (w = 0; w < 2; w = w + 1) begin : g_way
      assign macro_write[w]  = clear_rows | (access_write & (access_id[9] == w) & read_valid[w]);
      assign macro_enable[w] = clear_rows | lookup | (access_read & (access_id[9] == w)) | macro_write[w];
      assign macro_row[w]    = clear_rows ? clear_row : (lookup ? row[w] : access_id[7:0]);
      assign write_row[w]    = clear_rows ? 256'd0 :
                               (access_id[8] ? {write_data, read_row[w][127:0]} : {read_row[w][255:128], write_data});

      msl_sram_256x256 u_shadow (
        .clk        (clk),
        .enable     (macro_enable[w]),
        .write      (macro_write[w]),
        .address    (macro_row[w]),
        .write_data (write_row[w]),
        .read_data  (read_row[w])
      );
    end
  endgenerate

  // Read qualifiers
  always @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      read_valid   <= 2'b00;
      read_way     <= 1'b0;
      read_bank    <= 1'b0;
    end else begin
      lookup_valid  <= lookup & ~clear_rows;
      read_valid[0] <= ~clear_rows & (lookup | (access_read & ~access_id[9]));
      read_valid[1] <= ~clear_rows & (lookup | (access_read & access_id[9]));
      read_way      <= access_id[9];
      read_bank     <= access_id[8];
    end
  end

  // Candidate compare
  // Candidate order is (way 0, bank 0), (0, 1), (1, 0), (1, 1).
  assign candidate[0] = read_row[0][127:0];
  assign candidate[1] = read_row[0][255:128];
  assign candidate[2] = read_row[1][127:0];
  assign candidate[3] = read_row[1][255:128];

  // Each candidate is compared by quarters in the read cycle and the
  // quarters are joined in the next, to keep the wide compares off the
  // macro's read path.
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_candidate
      for (q = 0; q < 4; q = q + 1) begin : g_quarter
        assign candidate_match[4*c+q] = (candidate[c][32*q +: 32] == address[32*q +: 32]);
        assign candidate_free[4*c+q]  = ~(|candidate[c][32*q +: 32]);
      end

      assign slot_match[c] = &quarter_match[4*c +: 4];
      assign slot_free[c]  = &quarter_free[4*c +: 4];
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      quarter_match <= 16'd0;
      quarter_free  <= 16'd0;
    end else if (lookup_valid) begin
      quarter_match <= candidate_match;
      quarter_free  <= candidate_free;
    end
  end

  assign read_entry = read_bank ? read_row[read_way][255:128] : read_row[read_way][127:0];

  // Scan pointer copy, with one one-hot stash select for each slice. The
  // select is loaded for a window fetch or a scan start and shifted along
  // the scan, so the state decode meets no index decode on its way.
  localparam [4*S-1:0] FIRST = {4{{(S-1){1'b0}}, 1'b1}};

  always @(*) begin
    for (i = 0; i < 4*S; i = i + 1) begin
      window_select[i] = (window_entry == i % S);
    end
  end

  always @(posedge clk) begin
    scan_index <= scan_index_next;
    if (window_load) begin
      scan_select <= window_select;
    end else if (scan_start) begin
      scan_select <= FIRST;
    end else if (scan_shift) begin
      scan_select <= (scan_select << 1) & ~FIRST;
    end
  end

  // Stash copy
  msl_engine_stash #(
    .ENTRIES     (S),
    .WIDTH       (128),
    .INDEX_WIDTH (5),
    .COPIES      (4)
  ) u_stash (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .clear       (clear),
    .write       (stash_write),
    .write_index (access_id[4:0]),
    .write_data  (write_data),
    .write_valid (|write_data),
    .read_select (scan_select),
    .read_data   (stash_entry),
    .valid       (stash_valid),
    .free_any    (stash_free_any),
    .free_index  (stash_free_index)
  );

  // Stash scan, one entry a cycle, first match kept
  // The entry is read into a register, compared by quarters, and the
  // quarters are joined one cycle later, so a match lands three cycles after
  // its index.
  always @(posedge clk) begin
    if (reset) begin
      scan_taken       <= 1'b0;
      scan_taken_index <= 5'd0;
      scan_valid       <= 1'b0;
      scan_quarter     <= 4'd0;
      scan_last        <= 5'd0;
    end else begin
      scan_taken       <= scan_compare & (|(stash_valid & scan_select[S-1:0]));
      scan_taken_index <= scan_index;
      scan_valid       <= scan_taken;
      scan_quarter[0]  <= (stash_entry[31:0] == address[31:0]);
      scan_quarter[1]  <= (stash_entry[63:32] == address[63:32]);
      scan_quarter[2]  <= (stash_entry[95:64] == address[95:64]);
      scan_quarter[3]  <= (stash_entry[127:96] == address[127:96]);
      scan_last        <= scan_taken_index;
    end
  end

  assign stash_match = scan_valid & (&scan_quarter);

  always @(posedge clk) begin
    if (reset | scan_start) begin
      stash_found       <= 1'b0;
      stash_found_index <= 5'd0;
    end else if (stash_match & ~stash_found) begin
      stash_found       <= 1'b1;
      stash_found_index <= scan_last;
    end
  end

  // Lookup and allocation results, registered a cycle before they are taken
  assign match_slot = slot_match[0] ? 2'd0 : (slot_match[1] ? 2'd1 : (slot_match[2] ? 2'd2 : 2'd3));
  assign free_slot  = slot_free[0] ? 2'd0 : (slot_free[1] ? 2'd1 : (slot_free[2] ? 2'd2 : 2'd3));

  always @(posedge clk) begin
    found       <= (|slot_match) | stash_found;
    found_id    <= (|slot_match) ? {1'b0, match_slot, row[match_slot[1]]} : {6'b100000, stash_found_index};
    allocate_ok <= (|slot_free) | stash_free_any;
    allocate_id <= (|slot_free) ? {1'b0, free_slot, row[free_slot[1]]} : {6'b100000, stash_free_index};
  end

endmodule
