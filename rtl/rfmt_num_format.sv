// Numeric field text

module rfmt_num_format
  import rfmt_pkg::*;
(
  input  logic [1:0]  kind,
  input  logic [1:0]  special,
  input  logic        null_field,
  input  logic        negative,
  input  logic [39:0] digits,
  input  logic [3:0]  shift,
  input  logic [3:0]  point_pos,
  input  logic        point_on,
  input  logic        fraction_check,
  input  logic [3:0]  fraction_limit,
  input  logic [2:0]  lead_zeros,
  input  logic [3:0]  number_len,
  input  logic        ten_digits,
  input  logic        exp_on,
  input  logic [3:0]  exp_sign,
  input  logic [7:0]  exp_digits,
  input  logic [15:0] date_digits,
  output logic [4:0]  len,
  output logic [1:0]  special_out,
  output logic [63:0] sym
);

  localparam logic [1:0] KIND_DATE = 2'd2;
  localparam logic [1:0] KIND_FP   = 2'd3;

  typedef logic [3:0] char_t;

  // Place the ten digits at characters 6 to 15, most significant first.
  // The last of ten FP32 digits is a rounding residue and is cleared.
  char_t placed [16];

  always_comb begin
    for (int j = 0; j < 16; j++)
      placed[j] = 4'd0;
    for (int d = 0; d < 10; d++)
      placed[15-d] = digits[4*d +: 4];
    if (ten_digits)
      placed[15] = 4'd0;
  end

  // Shift the leading digit to the front
  char_t aligned [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (j + int'(shift) < 16)
        aligned[j] = placed[j+int'(shift)];
      else
        aligned[j] = 4'd0;
    end
  end

  // Find the lowest nonzero kept digit of an FP32 value
  logic [8:0] kept_zero;
  logic [3:0] lowest;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      if (ten_digits)
        kept_zero[k] = digits[4*(k+1) +: 4] == 4'd0;
      else
        kept_zero[k] = digits[4*k +: 4] == 4'd0;
    end
  end

  always_comb begin
    lowest = 4'd8;
    for (int k = 7; k >= 0; k--)
      if (!kept_zero[k])
        lowest = 4'(k);
  end

  // Insert the point when digits follow it
  logic  point;
  char_t body [16];

  always_comb begin
    if (kind == KIND_FP)
      point = fraction_check && lowest <= fraction_limit;
    else
      point = point_on;
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (!point || j < int'(point_pos))
        body[j] = aligned[j];
      else if (j == int'(point_pos))
        body[j] = SYM_POINT;
      else
        body[j] = aligned[j-1];
    end
  end

  // Append the exponent after the last digit
  char_t suffix [4];
  char_t text [16];

  assign suffix[0] = SYM_EXP;
  assign suffix[1] = exp_sign;
  assign suffix[2] = exp_digits[7:4];
  assign suffix[3] = exp_digits[3:0];

  // Characters after the last nonzero digit are zero, so the suffix is ORed
  // in at a position given by that digit alone.
  always_comb begin
    for (int j = 0; j < 16; j++)
      text[j] = body[j];
    if (exp_on) begin
      for (int m = 0; m < 9; m++) begin
        if (lowest == 4'(m)) begin
          for (int c = 0; c < 4; c++) begin
            if (m < 8)
              text[10-m+c] = text[10-m+c] | suffix[c];
            else
              text[1+c] = text[1+c] | suffix[c];
          end
        end
      end
    end
  end

  // Count the characters before the sign
  logic [4:0] text_len;

  always_comb begin
    if (kind == KIND_FP) begin
      if (point)
        text_len = 5'(lead_zeros) + 5'd10 - 5'(lowest);
      else
        text_len = 5'(point_pos);
      if (exp_on)
        text_len = text_len + 5'd4;
    end else begin
      text_len = 5'(number_len);
    end
  end

  // Prefix the sign and pick the record for the field
  logic [63:0] text_sym;

  always_comb begin
    for (int j = 0; j < 16; j++)
      text_sym[4*j +: 4] = text[j];
  end

  always_comb begin
    special_out = SPECIAL_NONE;
    if (null_field) begin
      len = 5'd0;
      sym = '0;
    end else if (special != SPECIAL_NONE) begin
      special_out = special;
      len         = negative ? 5'd4 : 5'd3;
      sym         = negative ? 64'(SYM_MINUS) : 64'd0;
    end else if (kind == KIND_DATE) begin
      len = 5'd10;
      sym = {24'd0,
             date_digits[3:0], date_digits[7:4], SYM_MINUS,
             date_digits[11:8], date_digits[15:12], SYM_MINUS,
             digits[3:0], digits[7:4], digits[11:8], digits[15:12]};
    end else if (negative) begin
      len = text_len + 5'd1;
      sym = {text_sym[59:0], SYM_MINUS};
    end else begin
      len = text_len;
      sym = text_sym;
    end
  end

endmodule
