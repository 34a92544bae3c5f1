// ----------------------------------------------------------------------------
// msl_fold_way.v
// Two fold banks of one way with their compares
// ----------------------------------------------------------------------------

module msl_fold_way (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         lookup,
  input  wire [127:0] address,

  input  wire [7:0]   macro_address,
  input  wire [1:0]   macro_enable,
  input  wire [1:0]   macro_write,
  input  wire [127:0] macro_write_data,

  output reg  [1:0]   match
);

  // ==========================================================================
  // R2: address copy beside the banks
  // ==========================================================================

  reg          compare_valid;
  reg  [127:0] compare_address;
  wire         copy_clock;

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
    compare_address <= address;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  wire [127:0] bank0_data;
  wire [127:0] bank1_data;

  msl_sram_256x128 u_bank0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (bank0_data)
  );

  msl_sram_256x128 u_bank1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (bank1_data)
  );

  // ==========================================================================
  // R3: compare
  // ==========================================================================

  // Read data is unknown after an idle cycle, so every match is qualified by
  // the registered lookup.
  always @(posedge clk) begin
    match[0] <= compare_valid & (bank0_data == compare_address);
    match[1] <= compare_valid & (bank1_data == compare_address);
  end

endmodule
