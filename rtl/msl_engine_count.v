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
  output wire [12:0] source_count,
  output wire [12:0] group_count
);

  reg          read_valid;
  wire         macro_enable;
  wire         macro_write;
  wire [10:0]  macro_address;
  wire [38:0]  macro_data;
  wire [38:0]  read_data;
  wire [12:0]  field;
  wire [12:0]  field_next;
  wire [25:0]  word_next;

  // Count macro
  // Source count of an ID in bits 12:0, group count of the same ID in 25:13.
  assign macro_write   = clear | update;
  assign macro_enable  = clear | read | update;
  assign macro_address = clear ? clear_address : address;
  assign macro_data    = clear ? 39'd0 : {13'd0, word_next};

  msl_sram_2048x39 u_counts (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_data),
    .read_data  (read_data)
  );

  // Read register
  always @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read & ~clear;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      count_word <= 26'd0;
    end else if (read_valid) begin
      count_word <= read_data[25:0];
    end
  end

  assign source_count = count_word[12:0];
  assign group_count  = count_word[25:13];

  // Update of one field of the word read before
  assign field      = update_group ? group_count : source_count;
  assign field_next = update_down ? (field - 13'd1) : (field + 13'd1);
  assign word_next  = update_group ? {field_next, source_count} : {group_count, field_next};

endmodule
