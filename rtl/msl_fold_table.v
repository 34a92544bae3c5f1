// ----------------------------------------------------------------------------
// msl_fold_table.v
// One fold table: hashes, banks, stash and ID
// ----------------------------------------------------------------------------

module msl_fold_table #(
  parameter S = 20
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         lookup,
  input  wire [127:0] address,
  input  wire [127:0] stash_lower_address,
  input  wire [127:0] stash_upper_address,

  input  wire         write,
  input  wire [10:0]  write_id,
  input  wire [127:0] write_data,
  input  wire [127:0] macro_write_data,

  input  wire         clear_write,
  input  wire [7:0]   clear_row,

  output reg          found,
  output reg  [10:0]  next_id,
  output reg  [10:0]  id,
  output reg  [10:0]  stash_lower_id,
  output reg  [10:0]  stash_upper_id
);

  // ==========================================================================
  // R2: row hashes and bank control
  // ==========================================================================

  wire [7:0] hash_row0;
  wire [7:0] hash_row1;

  msl_fold_hash #(.POLY(8'h07)) u_hash0 (
    .address (address),
    .row     (hash_row0)
  );

  msl_fold_hash #(.POLY(8'h1D)) u_hash1 (
    .address (address),
    .row     (hash_row1)
  );

  wire       write_slot;
  wire       write_stash;
  wire [3:0] slot_write;
  wire [7:0] way0_address;
  wire [7:0] way1_address;
  wire [1:0] way0_enable;
  wire [1:0] way1_enable;
  wire [1:0] way0_write;
  wire [1:0] way1_write;

  assign write_slot  = write & ~write_id[10];
  assign write_stash = write & write_id[10];

  // Slot write per bank, numbered {way, bank}
  assign slot_write[0] = write_slot & ~write_id[9] & ~write_id[8];
  assign slot_write[1] = write_slot & ~write_id[9] & write_id[8];
  assign slot_write[2] = write_slot & write_id[9] & ~write_id[8];
  assign slot_write[3] = write_slot & write_id[9] & write_id[8];

  assign way0_address = clear_write ? clear_row : (write_slot ? write_id[7:0] : hash_row0);
  assign way1_address = clear_write ? clear_row : (write_slot ? write_id[7:0] : hash_row1);

  assign way0_enable = {2{lookup | clear_write}} | slot_write[1:0];
  assign way1_enable = {2{lookup | clear_write}} | slot_write[3:2];
  assign way0_write  = {2{clear_write}} | slot_write[1:0];
  assign way1_write  = {2{clear_write}} | slot_write[3:2];

  // ==========================================================================
  // Ways and stash (R2 and R3)
  // ==========================================================================

  wire [1:0] way0_match;
  wire [1:0] way1_match;
  wire       stash_hit;
  wire [4:0] stash_index;

  msl_fold_way u_way0 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .lookup           (lookup),
    .address          (address),
    .macro_address    (way0_address),
    .macro_enable     (way0_enable),
    .macro_write      (way0_write),
    .macro_write_data (macro_write_data),
    .match            (way0_match)
  );

  msl_fold_way u_way1 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .lookup           (lookup),
    .address          (address),
    .macro_address    (way1_address),
    .macro_enable     (way1_enable),
    .macro_write      (way1_write),
    .macro_write_data (macro_write_data),
    .match            (way1_match)
  );

  msl_fold_stash #(.S(S)) u_stash (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .lookup        (lookup),
    .lower_address (stash_lower_address),
    .upper_address (stash_upper_address),
    .write         (write_stash),
    .write_index   (write_id[4:0]),
    .write_data    (write_data),
    .hit           (stash_hit),
    .index         (stash_index)
  );

  // ==========================================================================
  // R2 and R3: rows and zero address carried to the ID
  // ==========================================================================

  reg        r2_lookup;
  reg  [7:0] r2_row0;
  reg  [7:0] r2_row1;
  reg        r2_zero;
  wire       r2_clock;

  always @(posedge clk) begin
    if (reset) begin
      r2_lookup <= 1'b0;
    end else begin
      r2_lookup <= lookup;
    end
  end

  msl_clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (lookup | reset),
    .test_enable (scan_en),
    .gated_clk   (r2_clock)
  );

  always @(posedge r2_clock) begin
    r2_row0 <= hash_row0;
    r2_row1 <= hash_row1;
    r2_zero <= ~|address;
  end

  reg        r3_lookup;
  reg  [7:0] r3_row0;
  reg  [7:0] r3_row1;
  reg        r3_zero;
  wire       r3_clock;

  always @(posedge clk) begin
    if (reset) begin
      r3_lookup <= 1'b0;
    end else begin
      r3_lookup <= r2_lookup;
    end
  end

  msl_clock_gate u_r3_gate (
    .clk         (clk),
    .enable      (r2_lookup | reset),
    .test_enable (scan_en),
    .gated_clk   (r3_clock)
  );

  always @(posedge r3_clock) begin
    r3_row0 <= r2_row0;
    r3_row1 <= r2_row1;
    r3_zero <= r2_zero;
  end

  // ==========================================================================
  // R4: ID and hit
  // ==========================================================================

  wire        match_any;
  wire        id_clock;

  assign match_any = (|way0_match) | (|way1_match) | stash_hit;

  // The ID is also given out ahead of its register, for the cuckoo hashes
  // that are registered beside it.
  always @(*) begin
    if (way0_match[0]) begin
      next_id = {3'b000, r3_row0};
    end else if (way0_match[1]) begin
      next_id = {3'b001, r3_row0};
    end else if (way1_match[0]) begin
      next_id = {3'b010, r3_row1};
    end else if (way1_match[1]) begin
      next_id = {3'b011, r3_row1};
    end else begin
      next_id = {6'b100000, stash_index};
    end
  end

  always @(posedge clk) begin
    found <= r3_lookup & ~r3_zero & match_any;
  end

  msl_clock_gate u_id_gate (
    .clk         (clk),
    .enable      (r3_lookup | reset),
    .test_enable (scan_en),
    .gated_clk   (id_clock)
  );

  // Separate copies feed the two halves of the cuckoo stash compare.
  always @(posedge id_clock) begin
    id             <= next_id;
    stash_lower_id <= next_id;
    stash_upper_id <= next_id;
  end

endmodule
