// ----------------------------------------------------------------------------
// msl_engine_count.v
// Reference counts of source and group IDs
// ----------------------------------------------------------------------------

module msl_engine_count (
  input  wire        clk,
  input  wire        reset,
  input  wire        clear,
  input  wire [10:0] clear_address,
  input  wire        read,
  input  wire        update,
  input  wire        update_group,
  input  wire        update_down,
  input  wire [10:0] address,
  output reg  [25:0] count_word,
  output reg         source_one,
  output reg         source_full,
  output reg         group_one,
  output reg         group_full
);

  localparam [12:0] COUNT_LIMIT = 13'd8191;

  reg          read_valid;
  reg  [25:0]  next_word;
  reg          field_group;
  reg          field_down;
  wire         macro_enable;
  wire         macro_write;
  wire [10:0]  macro_address;
  wire [38:0]  macro_data;
  wire [38:0]  read_data;
  wire [12:0]  source_count;
  wire [12:0]  group_count;
  wire [12:0]  source_next;
  wire [12:0]  group_next;
  wire [25:0]  word_next;

  // Count macro
  // Source count of an ID in bits 12:0, group count of the same ID in 25:13.
  assign macro_write   = clear | update;
  assign macro_enable  = clear | read | update;
  assign macro_address = clear ? clear_address : address;
  assign macro_data    = clear ? 39'd0 : {13'd0, next_word};

  msl_sram_2048x39 u_counts (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_data),
    .read_data  (read_data)
  );

  // Read register
  // The field and direction of an update are copied at the read, away from
  // the sequencer's fan-out.
  always @(posedge clk) begin
    if (reset) begin
      read_valid  <= 1'b0;
      field_group <= 1'b0;
      field_down  <= 1'b0;
    end else begin
      read_valid <= read & ~clear;
      if (read) begin
        field_group <= update_group;
        field_down  <= update_down;
      end
    end
  end

  // Flags for the checks are formed from the read data, beside the word.
  always @(posedge clk) begin
    if (reset) begin
      count_word  <= 26'd0;
      source_one  <= 1'b0;
      source_full <= 1'b0;
      group_one   <= 1'b0;
      group_full  <= 1'b0;
    end else if (read_valid) begin
      count_word  <= read_data[25:0];
      source_one  <= (read_data[12:0] == 13'd1);
      source_full <= (read_data[12:0] == COUNT_LIMIT);
      group_one   <= (read_data[25:13] == 13'd1);
      group_full  <= (read_data[25:13] == COUNT_LIMIT);
    end
  end

  assign source_count = count_word[12:0];
  assign group_count  = count_word[25:13];

  // Update of one field of the word read before
  // The new word is registered one cycle ahead of its write.
  assign source_next = field_down ? (source_count - 13'd1) : (source_count + 13'd1);
  assign group_next  = field_down ? (group_count - 13'd1) : (group_count + 13'd1);
  assign word_next   = field_group ? {group_next, source_count} : {group_count, source_next};

  always @(posedge clk) begin
    next_word <= word_next;
  end

endmodule
