// Check bits of one 64-bit word, (72,64) Hsiao SEC-DED code.
// Data bit j has an odd-weight column of H. Bits 0 to 55 take the 56 weight-3
// columns in increasing value, bits 56 to 63 take 8'h1F rotated left by j-56,
// so every check bit covers 26 data bits. Check bit k is the even parity of the
// data bits whose column has bit k set, so an all-zero word has zero check bits.
module slc_secded_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  function automatic logic [7:0] column(input int index);
    int found;
    logic [7:0] value;
    found = 0;
    column = 8'h00;
    if (index < 56) begin
      for (int candidate = 0; candidate < 256; candidate++) begin
        value = 8'(candidate);
        if ($countones(value) == 3) begin
          if (found == index)
            column = value;
          found++;
        end
      end
    end else begin
      value = 8'h1F;
      column = (value << (index - 56)) | (value >> (64 - index));
    end
  endfunction

  function automatic logic [63:0] row_mask(input logic [2:0] bit_index);
    logic [7:0] value;
    row_mask = '0;
    for (int index = 0; index < 64; index++) begin
      value = column(index);
      row_mask[index] = value[bit_index];
    end
  endfunction

  for (genvar k = 0; k < 8; k++) begin : g_check
    localparam logic [63:0] MASK = row_mask(3'(k));
    assign check[k] = ^(data & MASK);
  end

endmodule
