// (64,57) Hsiao SECDED encoder and decoder for the store log.
module lsc_secded64 (
  input  logic [56:0] encode_data,
  output logic [6:0]  encode_check,
  input  logic [63:0] decode_word,       // [56:0] data, [63:57] check
  output logic [56:0] decode_data,
  output logic        decode_corrected,
  output logic        decode_uncorrectable
);

  // H MATRIX

  // Seven check bits have exactly 64 odd-weight columns, so the code uses all of them.
  // Data columns are the 35 of weight 3, then the 21 of weight 5, then the one of weight 7,
  // each group in ascending order. Every row then has 31 data bits.
  function automatic logic [57*7-1:0] data_columns();
    int count;
    int ones;
    logic [6:0] value;
    count = 0;
    data_columns = '0;
    for (int weight = 3; weight <= 7; weight += 2) begin
      for (int code = 1; code < 128; code++) begin
        value = code[6:0];
        ones = 0;
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
          ones += int'(value[bit_index]);
        end
        if (ones == weight) begin
          data_columns[count*7 +: 7] = value;
          count++;
        end
      end
    end
  endfunction

  function automatic logic [7*57-1:0] row_masks(logic [57*7-1:0] columns);
    row_masks = '0;
    for (int row = 0; row < 7; row++) begin
      for (int column = 0; column < 57; column++) begin
        row_masks[row*57 + column] = columns[column*7 + row];
      end
    end
  endfunction

  localparam logic [57*7-1:0] COLUMN = data_columns();
  localparam logic [7*57-1:0] ROW = row_masks(COLUMN);

  // ENCODE

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      encode_check[row] = ^(encode_data & ROW[row*57 +: 57]);
    end
  end

  // SYNDROME

  logic [56:0] stored_data;
  logic [6:0]  stored_check;
  logic [6:0]  syndrome;

  assign stored_data = decode_word[56:0];
  assign stored_check = decode_word[63:57];

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      syndrome[row] = ^(stored_data & ROW[row*57 +: 57]) ^ stored_check[row];
    end
  end

  // CORRECT

  logic [56:0] flip;

  always_comb begin
    for (int column = 0; column < 57; column++) begin
      flip[column] = syndrome == COLUMN[column*7 +: 7];
    end
  end

  assign decode_data = stored_data ^ flip;

  // Every odd syndrome names one data or check bit, and every even nonzero one is a double error.
  assign decode_corrected = ^syndrome;
  assign decode_uncorrectable = (|syndrome) & ~(^syndrome);

endmodule
