// ----------------------------------------------------------------------------
// msl_engine_cuckoo.v
// Cuckoo table shadow and stash copy
// ----------------------------------------------------------------------------

module msl_engine_cuckoo #(
  parameter S = 20
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         clear,
  input  wire         clear_rows,
  input  wire [7:0]   clear_row,
  input  wire [33:0]  key,
  output wire [39:0]  key_index,
  input  wire [3:0]   probe_ways,
  input  wire [39:0]  probe_index,
  output reg  [3:0]   key_match,
  output reg  [3:0]   slot_free,
  output reg  [63:0]  probe_word,
  output wire [135:0] slot_keys,
  input  wire         scan_start,
  input  wire         scan_compare,
  input  wire [5:0]   scan_index_next,
  input  wire         scan_shift,
  input  wire         window_load,
  input  wire [5:0]   window_entry,
  output wire         stash_found,
  output wire [5:0]   stash_found_index,
  output wire         stash_free_any,
  output wire [5:0]   stash_free_index,
  output wire [63:0]  stash_entry,
  input  wire         access_write,
  input  wire         stash_write,
  input  wire [1:0]   write_way,
  input  wire [9:0]   write_index,
  input  wire [63:0]  write_data
);

  localparam ENTRIES = 2 * S;

  reg  [33:0]        key_q;
  reg  [9:0]         index_q [0:3];
  reg  [3:0]         read_valid;
  reg  [1:0]         read_bank [0:3];
  reg  [5:0]         scan_index;
  reg  [2*ENTRIES-1:0] scan_select;
  reg  [2*ENTRIES-1:0] window_select;
  reg                scan_taken;
  reg  [5:0]         scan_taken_index;
  reg                scan_match;
  reg  [5:0]         scan_last;
  reg                found_q;
  reg  [5:0]         found_index_q;
  wire [63:0]        slot_word [0:3];
  reg  [3:0]         last_ways;
  wire [9:0]         hash_index [0:3];
  wire [255:0]       read_row [0:3];
  wire [255:0]       write_row [0:3];
  wire [63:0]        word [0:3];
  wire [3:0]         word_clk;
  wire [3:0]         macro_write;
  wire [3:0]         macro_enable;
  wire [7:0]         macro_row [0:3];
  wire [ENTRIES-1:0] stash_valid;
  integer            i;

  // Candidate indices of the key, one per way
  // The key is registered here first, away from the fan-out of the IDs.
  always @(posedge clk) begin
    key_q <= key;
  end

  msl_cuckoo_hash #(
    .POLY (10'h233)
  ) u_hash0 (
    .key   (key_q),
    .index (hash_index[0])
  );

  msl_cuckoo_hash #(
    .POLY (10'h3D9)
  ) u_hash1 (
    .key   (key_q),
    .index (hash_index[1])
  );

  msl_cuckoo_hash #(
    .POLY (10'h175)
  ) u_hash2 (
    .key   (key_q),
    .index (hash_index[2])
  );

  msl_cuckoo_hash #(
    .POLY (10'h2B9)
  ) u_hash3 (
    .key   (key_q),
    .index (hash_index[3])
  );

  always @(posedge clk) begin
    index_q[0] <= hash_index[0];
    index_q[1] <= hash_index[1];
    index_q[2] <= hash_index[2];
    index_q[3] <= hash_index[3];
  end

  assign key_index = {index_q[3], index_q[2], index_q[1], index_q[0]};

  // Shadow macros, one per way, four banks a row
  genvar w;
  genvar b;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_way
      assign macro_write[w]  = clear_rows | (access_write & (write_way == w) & read_valid[w]);
      assign macro_enable[w] = clear_rows | probe_ways[w] | macro_write[w];
      assign macro_row[w]    = clear_rows ? clear_row : (macro_write[w] ? write_index[7:0] : probe_index[10*w+7:10*w]);

      for (b = 0; b < 4; b = b + 1) begin : g_bank
        assign write_row[w][64*b+63:64*b] = clear_rows ? 64'd0 :
                                            ((write_index[9:8] == b) ? write_data : read_row[w][64*b+63:64*b]);
      end

      msl_sram_256x256 u_shadow (
        .clk        (clk),
        .enable     (macro_enable[w]),
        .write      (macro_write[w]),
        .address    (macro_row[w]),
        .write_data (write_row[w]),
        .read_data  (read_row[w])
      );

      // Bank select
      // The selected word is registered, and the compares work on the
      // register in the next cycle.
      assign word[w] = (read_bank[w] == 2'd0) ? read_row[w][63:0] :
                       (read_bank[w] == 2'd1) ? read_row[w][127:64] :
                       (read_bank[w] == 2'd2) ? read_row[w][191:128] : read_row[w][255:192];

      always @(posedge clk) begin
        if (reset) begin
          read_valid[w] <= 1'b0;
          read_bank[w]  <= 2'd0;
        end else begin
          read_valid[w] <= probe_ways[w] & ~macro_write[w] & ~clear_rows;
          read_bank[w]  <= probe_index[10*w+9:10*w+8];
        end
      end

      msl_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (read_valid[w] | reset),
        .test_enable (scan_en),
        .gated_clk   (word_clk[w])
      );

      reg [63:0] held_word;

      always @(posedge word_clk[w]) begin
        held_word <= word[w];
      end

      assign slot_word[w] = held_word;
      assign slot_keys[34*w +: 34] = held_word[61:28];

      // Key compare, registered
      always @(posedge clk) begin
        key_match[w] <= slot_word[w][62] & (slot_word[w][61:28] == key_q);
        slot_free[w] <= ~slot_word[w][62];
      end
    end
  endgenerate

  // Word of the lowest way read last, for single-slot reads
  always @(posedge clk) begin
    if (reset) begin
      last_ways <= 4'd0;
    end else if (|read_valid) begin
      last_ways <= read_valid;
    end
  end

  always @(*) begin
    probe_word = 64'd0;
    for (i = 3; i >= 0; i = i - 1) begin
      if (last_ways[i]) begin
        probe_word = slot_word[i];
      end
    end
  end

  // Scan pointer copy, with one one-hot stash select for each slice. The
  // select is loaded for a window fetch or a scan start and shifted along
  // the scan, so the state decode meets no index decode on its way.
  localparam [2*ENTRIES-1:0] FIRST = {2{{(ENTRIES-1){1'b0}}, 1'b1}};

  always @(*) begin
    for (i = 0; i < 2*ENTRIES; i = i + 1) begin
      window_select[i] = (window_entry == i % ENTRIES);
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
    .ENTRIES     (ENTRIES),
    .WIDTH       (64),
    .INDEX_WIDTH (6),
    .COPIES      (2)
  ) u_stash (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .clear       (clear),
    .write       (stash_write),
    .write_index (write_index[5:0]),
    .write_data  (write_data),
    .write_valid (write_data[62]),
    .read_select (scan_select),
    .read_data   (stash_entry),
    .valid       (stash_valid),
    .free_any    (stash_free_any),
    .free_index  (stash_free_index)
  );

  // Stash scan, one entry a cycle, first match kept
  // The entry is read into a register and the compare is registered before
  // it is taken, so a match lands three cycles after its index.
  always @(posedge clk) begin
    if (reset) begin
      scan_taken       <= 1'b0;
      scan_taken_index <= 6'd0;
      scan_match       <= 1'b0;
      scan_last        <= 6'd0;
    end else begin
      scan_taken       <= scan_compare & (|(stash_valid & scan_select[ENTRIES-1:0]));
      scan_taken_index <= scan_index;
      scan_match       <= scan_taken & (stash_entry[61:28] == key_q);
      scan_last        <= scan_taken_index;
    end
  end

  always @(posedge clk) begin
    if (reset | scan_start) begin
      found_q       <= 1'b0;
      found_index_q <= 6'd0;
    end else if (scan_match & ~found_q) begin
      found_q       <= 1'b1;
      found_index_q <= scan_last;
    end
  end

  assign stash_found       = found_q;
  assign stash_found_index = found_index_q;

endmodule
