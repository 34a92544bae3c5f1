// ----------------------------------------------------------------------------
// msl_cuckoo_stash.v
// Cuckoo stash entries and their compare
// ----------------------------------------------------------------------------

module msl_cuckoo_stash #(
  parameter S = 20
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        lookup,
  input  wire [33:0] lower_key,
  input  wire [33:0] upper_key,

  input  wire        write,
  input  wire [5:0]  write_index,
  input  wire [63:0] write_data,

  output reg         hit,
  output reg  [15:0] index
);

  localparam ENTRIES = 2 * S;

  // ==========================================================================
  // Entries and R5 compare
  // ==========================================================================

  wire [ENTRIES-1:0] compare;
  wire [15:0]        entry_index [0:ENTRIES-1];

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      localparam [5:0] ENTRY = entry;

      wire        entry_write;
      wire        entry_clock;
      reg         valid;
      // The entry holds the whole word. The lookup reads neither parity nor
      // flags, so synthesis drops those bits until a reader is added.
      /* verilator lint_off UNUSEDSIGNAL */
      reg         parity;
      reg  [61:0] data;
      /* verilator lint_on UNUSEDSIGNAL */

      assign entry_write = write & (write_index == ENTRY);

      always @(posedge clk) begin
        if (reset) begin
          valid <= 1'b0;
        end else if (entry_write) begin
          valid <= write_data[62];
        end
      end

      msl_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write | reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        parity <= write_data[63];
        data   <= write_data[61:0];
      end

      // Each half of the stash has its own copy of the key, so that no key
      // register drives every entry.
      wire [33:0] key = (entry < S) ? lower_key : upper_key;

      assign compare[entry]     = valid & (data[61:28] == key);
      assign entry_index[entry] = data[27:12];
    end
  endgenerate

  reg                match_valid;
  reg  [ENTRIES-1:0] match;
  wire               match_clock;

  always @(posedge clk) begin
    if (reset) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= lookup;
    end
  end

  msl_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (lookup | reset),
    .test_enable (scan_en),
    .gated_clk   (match_clock)
  );

  always @(posedge match_clock) begin
    match <= compare;
  end

  // ==========================================================================
  // R6: hit and replication index
  // ==========================================================================

  reg     [15:0] match_entry_index;
  integer        position;
  wire           index_clock;

  always @(*) begin
    match_entry_index = 16'd0;
    for (position = 0; position < ENTRIES; position = position + 1) begin
      match_entry_index = match_entry_index | ({16{match[position]}} & entry_index[position]);
    end
  end

  always @(posedge clk) begin
    hit <= match_valid & (|match);
  end

  msl_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (match_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (index_clock)
  );

  always @(posedge index_clock) begin
    index <= match_entry_index;
  end

endmodule
