// ----------------------------------------------------------------------------
// msl_engine_stash.v
// Stash copy in flops with read port
// ----------------------------------------------------------------------------

module msl_engine_stash #(
  parameter ENTRIES     = 16,
  parameter WIDTH       = 128,
  parameter INDEX_WIDTH = 5,
  parameter COPIES      = 1
) (
  input  wire                   clk,
  input  wire                   reset,
  input  wire                   scan_en,
  input  wire                   clear,
  input  wire                   write,
  input  wire [INDEX_WIDTH-1:0] write_index,
  input  wire [WIDTH-1:0]       write_data,
  input  wire                   write_valid,
  input  wire [COPIES*ENTRIES-1:0] read_select,
  output reg  [WIDTH-1:0]       read_data,
  output reg  [ENTRIES-1:0]     valid,
  output reg                    free_any,
  output reg  [INDEX_WIDTH-1:0] free_index
);

  reg  [ENTRIES-1:0]       entry_write;
  reg                      valid_written;
  wire [WIDTH*ENTRIES-1:0] entries;
  wire [WIDTH-1:0]         entry_data;
  wire [ENTRIES-1:0]       entry_clk;
  wire                     sweep;
  integer                  i;

  // Write decode, registered ahead of the entry clock gates
  // A write lands one cycle after it is asked for. Its data and index come
  // from the write bus registers, which hold them for longer than that.
  always @(posedge clk) begin
    if (reset) begin
      entry_write   <= {ENTRIES{1'b0}};
      valid_written <= 1'b0;
    end else begin
      for (i = 0; i < ENTRIES; i = i + 1) begin
        entry_write[i] <= write & (write_index == i[INDEX_WIDTH-1:0]);
      end
      valid_written <= write_valid;
    end
  end

  // Entries
  // Reset and clear write zeros through the shared data input, so no entry
  // flop needs a reset gate of its own.
  assign sweep      = reset | clear;
  assign entry_data = sweep ? {WIDTH{1'b0}} : write_data;

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      msl_clock_gate u_gate (
        .clk         (clk),
        .enable      (sweep | entry_write[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[e])
      );

      reg [WIDTH-1:0] value;

      always @(posedge entry_clk[e]) begin
        value <= entry_data;
      end

      assign entries[WIDTH*e +: WIDTH] = value;
    end
  endgenerate

  // Valid flags
  always @(posedge clk) begin
    if (sweep) begin
      valid <= {ENTRIES{1'b0}};
    end else begin
      for (i = 0; i < ENTRIES; i = i + 1) begin
        if (entry_write[i]) begin
          valid[i] <= valid_written;
        end
      end
    end
  end

  // Read port
  // The select is one-hot from registers, so the read is a plain AND-OR
  // tree with no index decode in front of it. Each copy of the select
  // serves one slice of the word, to keep its fan-out low. The word is
  // registered, so it is read one cycle after its select.
  localparam SLICE = WIDTH / COPIES;

  reg [WIDTH-1:0] selected;
  integer         c;

  always @(*) begin
    selected = {WIDTH{1'b0}};
    for (c = 0; c < COPIES; c = c + 1) begin
      for (i = 0; i < ENTRIES; i = i + 1) begin
        selected[SLICE*c +: SLICE] = selected[SLICE*c +: SLICE] |
          (entries[WIDTH*i + SLICE*c +: SLICE] & {SLICE{read_select[ENTRIES*c + i]}});
      end
    end
  end

  always @(posedge clk) begin
    read_data <= selected;
  end

  // Lowest free entry
  // Found in groups of eight and then over the groups, each step registered,
  // so it is two cycles behind the valid flags. A command reads it long
  // after the last stash write of the one before.
  localparam GROUPS = (ENTRIES + 7) / 8;

  reg [GROUPS-1:0] group_free;
  reg [2:0]        group_lowest [0:GROUPS-1];
  integer          g;
  integer          k;

  always @(posedge clk) begin
    for (g = 0; g < GROUPS; g = g + 1) begin
      group_free[g]   <= 1'b0;
      group_lowest[g] <= 3'd0;
      for (k = 7; k >= 0; k = k - 1) begin
        if ((8 * g + k < ENTRIES) && ~valid[(8 * g + k) % ENTRIES]) begin
          group_free[g]   <= 1'b1;
          group_lowest[g] <= k[2:0];
        end
      end
    end
  end

  always @(posedge clk) begin
    free_any   <= 1'b0;
    free_index <= {INDEX_WIDTH{1'b0}};
    for (g = GROUPS - 1; g >= 0; g = g - 1) begin
      if (group_free[g]) begin
        free_any   <= 1'b1;
        free_index <= 8 * g + group_lowest[g];
      end
    end
  end

endmodule
