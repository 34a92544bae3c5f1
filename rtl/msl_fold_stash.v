// ----------------------------------------------------------------------------
// msl_fold_stash.v
// Fold stash entries and their compare
// ----------------------------------------------------------------------------

module msl_fold_stash #(
  parameter S = 20
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         lookup,
  input  wire [127:0] lower_address,
  input  wire [127:0] upper_address,

  input  wire         write,
  input  wire [4:0]   write_index,
  input  wire [127:0] write_data,

  output reg          hit,
  output reg  [4:0]   index
);

  localparam SLICES = 4;

  // ==========================================================================
  // Entries and R2 slice compare
  // ==========================================================================

  wire                write_nonzero;
  wire [S*SLICES-1:0] compare;

  assign write_nonzero = |write_data;

  genvar entry;
  genvar slice;
  generate
    for (entry = 0; entry < S; entry = entry + 1) begin : g_entry
      localparam [4:0] ENTRY = entry;

      wire         entry_write;
      wire         entry_clock;
      reg          valid;
      reg  [127:0] data;

      assign entry_write = write & (write_index == ENTRY);

      always @(posedge clk) begin
        if (reset) begin
          valid <= 1'b0;
        end else if (entry_write) begin
          valid <= write_nonzero;
        end
      end

      msl_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write | reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        data <= write_data;
      end

      // Each half of the stash has its own copy of the address, so that no
      // address register drives every entry.
      wire [127:0] address = (entry < S / 2) ? lower_address : upper_address;

      for (slice = 0; slice < SLICES; slice = slice + 1) begin : g_slice
        assign compare[entry * SLICES + slice] = valid & (data[slice * 32 +: 32] == address[slice * 32 +: 32]);
      end
    end
  endgenerate

  // Every slice samples the entries in the same cycle as the former whole
  // compare, so a stash write reaches exactly the same keys.
  reg                 match_valid;
  reg  [S*SLICES-1:0] match;
  wire                match_clock;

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
  // R3: slice reduction, hit and entry number
  // ==========================================================================

  reg     [S-1:0] entry_match;
  reg     [4:0]   match_index;
  integer         position;

  always @(*) begin
    for (position = 0; position < S; position = position + 1) begin
      entry_match[position] = &match[position * SLICES +: SLICES];
    end
  end

  always @(*) begin
    match_index = 5'd0;
    for (position = 0; position < S; position = position + 1) begin
      match_index = match_index | (entry_match[position] ? position[4:0] : 5'd0);
    end
  end

  always @(posedge clk) begin
    hit   <= match_valid & (|entry_match);
    index <= {5{match_valid}} & match_index;
  end

endmodule
