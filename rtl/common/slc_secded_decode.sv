// Correction of one 64-bit word with its 8 check bits, (72,64) Hsiao SEC-DED code.
// A syndrome equal to a data column flips that bit, and a weight-1 syndrome marks a
// check bit error. Either sets corrected. Any other nonzero syndrome sets
// uncorrectable and leaves the data as read.
module slc_secded_decode (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected_data,
  output logic        corrected,
  output logic        uncorrectable
);

  function automatic logic [7:0] data_column(input int index);
    int found;
    logic [7:0] value;
    found = 0;
    data_column = 8'h00;
    if (index < 56) begin
      for (int candidate = 0; candidate < 256; candidate++) begin
        value = 8'(candidate);
        if ($countones(value) == 3) begin
          if (found == index)
            data_column = value;
          found++;
        end
      end
    end else begin
      value = 8'h1F;
      data_column = (value << (index - 56)) | (value >> (64 - index));
    end
  endfunction

  logic [7:0]  expected;
  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic        check_error;

  slc_secded_encode u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome = expected ^ check;

  for (genvar j = 0; j < 64; j++) begin : g_flip
    localparam logic [7:0] COLUMN = data_column(j);
    assign flip[j] = syndrome == COLUMN;
  end

  assign check_error = syndrome != 8'h00 && (syndrome & (syndrome - 8'h01)) == 8'h00;
  assign corrected_data = data ^ flip;
  assign corrected = (|flip) | check_error;
  assign uncorrectable = syndrome != 8'h00 && !corrected;

endmodule
