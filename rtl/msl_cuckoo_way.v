// ----------------------------------------------------------------------------
// msl_cuckoo_way.v
// Four cuckoo banks of one way with their compare
// ----------------------------------------------------------------------------

module msl_cuckoo_way (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        lookup,
  input  wire [33:0] key,
  input  wire [1:0]  bank,

  input  wire [7:0]  macro_address,
  input  wire [3:0]  macro_enable,
  input  wire [3:0]  macro_write,
  input  wire [63:0] macro_write_data,

  output reg         hit,
  output reg  [15:0] index
);

  // ==========================================================================
  // R5: key copy and bank beside the banks
  // ==========================================================================

  reg         compare_valid;
  reg  [33:0] compare_key;
  reg  [3:0]  compare_bank;
  wire        copy_clock;

  always @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= lookup;
    end
  end

  msl_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (lookup | reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always @(posedge copy_clock) begin
    compare_key     <= key;
    compare_bank[0] <= (bank == 2'd0);
    compare_bank[1] <= (bank == 2'd1);
    compare_bank[2] <= (bank == 2'd2);
    compare_bank[3] <= (bank == 2'd3);
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  // Parity [63] and flags [11:0] are not used by the lookup.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] bank0_data;
  wire [63:0] bank1_data;
  wire [63:0] bank2_data;
  wire [63:0] bank3_data;
  /* verilator lint_on UNUSEDSIGNAL */

  msl_sram_256x64 u_bank0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (bank0_data)
  );

  msl_sram_256x64 u_bank1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (bank1_data)
  );

  msl_sram_256x64 u_bank2 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (bank2_data)
  );

  msl_sram_256x64 u_bank3 (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (bank3_data)
  );

  // ==========================================================================
  // R6: compare and bank select
  // ==========================================================================

  // Every bank is compared and the bank is chosen after the compare, which
  // keeps the wide select out of the path from the macros. The select also
  // keeps the unknown data of idle banks out of the result.
  wire [3:0]  bank_match;
  wire [15:0] selected_index;
  wire        index_clock;

  assign bank_match[0] = bank0_data[62] & (bank0_data[61:28] == compare_key);
  assign bank_match[1] = bank1_data[62] & (bank1_data[61:28] == compare_key);
  assign bank_match[2] = bank2_data[62] & (bank2_data[61:28] == compare_key);
  assign bank_match[3] = bank3_data[62] & (bank3_data[61:28] == compare_key);

  assign selected_index = ({16{compare_bank[0]}} & bank0_data[27:12])
                        | ({16{compare_bank[1]}} & bank1_data[27:12])
                        | ({16{compare_bank[2]}} & bank2_data[27:12])
                        | ({16{compare_bank[3]}} & bank3_data[27:12]);

  always @(posedge clk) begin
    hit <= compare_valid & (|(compare_bank & bank_match));
  end

  msl_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (compare_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (index_clock)
  );

  always @(posedge index_clock) begin
    index <= selected_index;
  end

endmodule
