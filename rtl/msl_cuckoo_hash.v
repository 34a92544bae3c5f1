// ----------------------------------------------------------------------------
// msl_cuckoo_hash.v
// CRC-10 entry index of a cuckoo key
// ----------------------------------------------------------------------------

module msl_cuckoo_hash #(
  parameter [9:0] POLY = 10'h233
) (
  input  wire [33:0] key,
  output wire [9:0]  index
);

  // Key is {vlan, source ID, group ID}. As in the fold hash, each index bit is
  // the parity of a subset of key bits found at elaboration.
  function automatic [33:0] index_mask;
    input integer bit_index;
    integer       one;
    integer       position;
    reg   [9:0]   remainder;
    reg           feedback;
    begin
      index_mask = 34'd0;
      for (one = 0; one < 34; one = one + 1) begin
        remainder = 10'd0;
        for (position = 33; position >= 0; position = position - 1) begin
          feedback  = remainder[9] ^ (position == one);
          remainder = {remainder[8:0], 1'b0} ^ (feedback ? POLY : 10'd0);
        end
        index_mask[one] = remainder[bit_index];
      end
    end
  endfunction

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : g_index
      localparam [33:0] MASK = index_mask(bit_index);
      assign index[bit_index] = ^(key & MASK);
    end
  endgenerate

endmodule
