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
  // serves one slice of the word, to keep its fan-out low.
  localparam SLICE = WIDTH / COPIES;

  integer c;

  always @(*) begin
    read_data = {WIDTH{1'b0}};
    for (c = 0; c < COPIES; c = c + 1) begin
      for (i = 0; i < ENTRIES; i = i + 1) begin
        read_data[SLICE*c +: SLICE] = read_data[SLICE*c +: SLICE] |
          (entries[WIDTH*i + SLICE*c +: SLICE] & {SLICE{read_select[ENTRIES*c + i]}});
      end
    end
  end

  // Lowest free entry
  // Registered one cycle behind the valid flags. A command reads it long
  // after the last stash write of the one before.
  always @(posedge clk) begin
    free_any   <= 1'b0;
    free_index <= {INDEX_WIDTH{1'b0}};
    for (i = ENTRIES - 1; i >= 0; i = i - 1) begin
      if (~valid[i]) begin
        free_any   <= 1'b1;
        free_index <= i[INDEX_WIDTH-1:0];
      end
    end
  end

endmodule
