// Numeric field layout

module rfmt_num_layout
  import rfmt_pkg::*;
(
  input  logic [1:0] kind,
  input  logic [3:0] scale,
  input  logic [6:0] exp10,
  input  logic [3:0] digit_count,
  input  logic [8:0] day_of_year,
  output logic [3:0] shift,
  output logic [3:0] point_pos,
  output logic       point_on,
  output logic       fraction_check,
  output logic [3:0] fraction_limit,
  output logic [2:0] lead_zeros,
  output logic [3:0] number_len,
  output logic       ten_digits,
  output logic       exp_on,
  output logic [3:0] exp_sign,
  output logic [7:0] exp_digits,
  output logic [15:0] date_digits
);

  localparam logic [1:0] KIND_DEC = 2'd1;
  localparam logic [1:0] KIND_FP  = 2'd3;

  // INT32 and DECIMAL: at least scale + 1 digits, with the point before the last scale digits

  logic [3:0] width;

  always_comb begin
    width = digit_count;
    if (kind == KIND_DEC && scale >= digit_count)
      width = scale + 4'd1;
  end

  // FP32: decimal exponent of the rounded value and choice of notation

  logic signed [6:0] exponent;
  logic              below_one;
  logic [5:0]        exp_magnitude;

  assign ten_digits = kind == KIND_FP && digit_count == 4'd10;
  assign exponent   = signed'(exp10) + signed'(7'(ten_digits));
  assign exp_on     = kind == KIND_FP && (exponent < -7'sd4 || exponent > 7'sd8);
  assign below_one  = !exp_on && exponent < 7'sd0;

  assign exp_magnitude = exponent < 7'sd0 ? 6'(-exponent) : 6'(exponent);
  assign exp_sign      = exponent < 7'sd0 ? SYM_MINUS : SYM_PLUS;
  assign exp_digits    = {4'(exp_magnitude / 6'd10), 4'(exp_magnitude % 6'd10)};

  // Select the digit shift and point position for the field type

  always_comb begin
    shift          = 4'd0 - width;
    point_pos      = width - scale;
    point_on       = kind == KIND_DEC && scale != 4'd0;
    fraction_check = 1'b0;
    fraction_limit = 4'd0;
    lead_zeros     = 3'd0;
    number_len     = width + 4'(point_on);

    // Digits 9 to 0 sit at characters 6 to 15, so the leading kept digit of an
    // FP32 value is at 7, or at 6 for ten digits. The value takes a point
    // when its lowest nonzero kept digit is at or below fraction_limit.
    if (kind == KIND_FP) begin
      shift          = 4'd7 - 4'(ten_digits);
      point_pos      = 4'd1;
      fraction_check = 1'b1;
      fraction_limit = 4'd7;
      if (below_one) begin
        shift          = shift - 4'(-exponent);
        lead_zeros     = 3'(-exponent);
        fraction_limit = 4'd8;
      end else if (!exp_on) begin
        point_pos      = 4'(exponent) + 4'd1;
        fraction_check = exponent != 7'sd8;
        fraction_limit = 4'd7 - 4'(exponent);
      end
    end
  end

  // DATE: month and day from the March-based day of the year

  // Return the first March-based day of month k, March being month 0
  function automatic logic [8:0] month_start(logic [3:0] k);
    unique case (k)
      4'd0:    return 9'd0;
      4'd1:    return 9'd31;
      4'd2:    return 9'd61;
      4'd3:    return 9'd92;
      4'd4:    return 9'd122;
      4'd5:    return 9'd153;
      4'd6:    return 9'd184;
      4'd7:    return 9'd214;
      4'd8:    return 9'd245;
      4'd9:    return 9'd275;
      4'd10:   return 9'd306;
      default: return 9'd337;
    endcase
  endfunction

  logic [3:0] month_index;
  logic [4:0] day;
  logic [3:0] month;

  always_comb begin
    month_index = 4'd0;
    for (int k = 1; k < 12; k++)
      if (day_of_year >= month_start(4'(k)))
        month_index = 4'(k);
  end

  assign day   = 5'(day_of_year - month_start(month_index)) + 5'd1;
  assign month = month_index < 4'd10 ? month_index + 4'd3 : month_index - 4'd9;

  assign date_digits = {
    4'(month / 4'd10), 4'(month % 4'd10),
    4'(day / 5'd10), 4'(day % 5'd10)
  };

endmodule
