// (39,32) Hsiao SECDED encoder and decoder for the TCM words.
module lsc_secded39 (
  input  logic [31:0] encode_data,
  output logic [6:0]  encode_check,
  input  logic [38:0] decode_word,       // [31:0] data, [38:32] check
  output logic [31:0] decode_data,
  output logic        decode_corrected,
  output logic        decode_uncorrectable
);

  // H MATRIX

  // Data columns are the weight-3 columns in ascending order, less 7'h07, 7'h38 and 7'h43.
  // Leaving out those three gives rows of 13 or 14 data bits.
  function automatic logic [32*7-1:0] data_columns();
    int count;
    int ones;
    logic [6:0] value;
    count = 0;
    data_columns = '0;
    for (int code = 1; code < 128; code++) begin
      value = code[6:0];
      ones = 0;
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        ones += int'(value[bit_index]);
      end
      if (ones == 3 && value != 7'h07 && value != 7'h38 && value != 7'h43) begin
        data_columns[count*7 +: 7] = value;
        count++;
      end
    end
  endfunction

  function automatic logic [7*32-1:0] row_masks(logic [32*7-1:0] columns);
    row_masks = '0;
    for (int row = 0; row < 7; row++) begin
      for (int column = 0; column < 32; column++) begin
        row_masks[row*32 + column] = columns[column*7 + row];
      end
    end
  endfunction

  localparam logic [32*7-1:0] COLUMN = data_columns();
  localparam logic [7*32-1:0] ROW = row_masks(COLUMN);

  // ENCODE

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      encode_check[row] = ^(encode_data & ROW[row*32 +: 32]);
    end
  end

  // SYNDROME

  logic [31:0] stored_data;
  logic [6:0]  stored_check;
  logic [6:0]  syndrome;

  assign stored_data = decode_word[31:0];
  assign stored_check = decode_word[38:32];

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      syndrome[row] = ^(stored_data & ROW[row*32 +: 32]) ^ stored_check[row];
    end
  end

  // CORRECT

  logic [31:0] flip;
  logic        check_error;

  always_comb begin
    for (int column = 0; column < 32; column++) begin
      flip[column] = syndrome == COLUMN[column*7 +: 7];
    end
  end

  always_comb begin
    check_error = 1'b0;
    for (int row = 0; row < 7; row++) begin
      check_error |= syndrome == 7'(1 << row);
    end
  end

  assign decode_data = stored_data ^ flip;

  // Odd syndromes that match no column come from three or more flipped bits.
  assign decode_corrected = (|flip) | check_error;
  assign decode_uncorrectable = (|syndrome) & ~decode_corrected;

endmodule
