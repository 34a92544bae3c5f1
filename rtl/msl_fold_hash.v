// ----------------------------------------------------------------------------
// msl_fold_hash.v
// CRC-8 row hash of a 128-bit address
// ----------------------------------------------------------------------------

module msl_fold_hash #(
  parameter [7:0] POLY = 8'h07
) (
  input  wire [127:0] address,
  output wire [7:0]   row
);

  // Each row bit is the parity of a fixed subset of address bits. The subsets
  // are found at elaboration by dividing every unit vector, MSB first, init 0.
  function automatic [127:0] row_mask;
    input integer bit_index;
    integer       one;
    integer       position;
    reg   [7:0]   remainder;
    reg           feedback;
    begin
      row_mask = 128'd0;
      for (one = 0; one < 128; one = one + 1) begin
        remainder = 8'd0;
        for (position = 127; position >= 0; position = position - 1) begin
          feedback  = remainder[7] ^ (position == one);
          remainder = {remainder[6:0], 1'b0} ^ (feedback ? POLY : 8'd0);
        end
        row_mask[one] = remainder[bit_index];
      end
    end
  endfunction

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_row
      localparam [127:0] MASK = row_mask(bit_index);
      assign row[bit_index] = ^(address & MASK);
    end
  endgenerate

endmodule
