// FP32 decimal significand

module rfmt_num_fp32 (
  input  logic [4:1]  stage_clk,
  input  logic [31:0] value,
  output logic [6:0]  exp10,
  output logic [30:0] round_value
);

  localparam int PRODUCT_WIDTH = 88;
  localparam int BOOTH_DIGITS  = 13;
  localparam int TOP_LSB       = 56;

  // Return floor(e * log10(2)), exact over the FP32 exponent range
  function automatic logic signed [6:0] log10_floor(logic signed [8:0] e);
    logic signed [20:0] scaled;
    scaled = e * 21'sd1233;
    return 7'(scaled >>> 12);
  endfunction

  // Stage 1: normalize the significand

  logic [7:0]  biased;
  logic [22:0] fraction;
  logic        subnormal;
  logic [4:0]  lead_zeros;
  logic [23:0] significand;
  logic signed [8:0] binary_exp;
  logic [6:0]  decimal_exp;

  assign biased    = value[30:23];
  assign fraction  = value[22:0];
  assign subnormal = biased == 8'd0;

  // Count leading zeros of a subnormal fraction
  always_comb begin
    lead_zeros = 5'd0;
    for (int i = 0; i < 23; i++)
      if (fraction[i])
        lead_zeros = 5'(22 - i);
  end

  // Place the leading one at bit 23 and take the exponent of that bit
  always_comb begin
    if (subnormal) begin
      significand = {fraction, 1'b0} << lead_zeros;
      binary_exp  = -9'sd127 - signed'(9'(lead_zeros));
      decimal_exp = log10_floor(-9'sd127 - signed'(9'(lead_zeros)));
    end else begin
      significand = {1'b1, fraction};
      binary_exp  = signed'(9'(biased)) - 9'sd127;
      decimal_exp = log10_floor(signed'(9'(biased)) - 9'sd127);
    end
  end

  logic [23:0] significand_s1;
  logic signed [8:0] binary_exp_s1;
  logic [6:0]  decimal_exp_s1;

  always_ff @(posedge stage_clk[1]) begin
    significand_s1 <= significand;
    binary_exp_s1  <= binary_exp;
    decimal_exp_s1 <= decimal_exp;
  end

  assign exp10 = decimal_exp_s1;

  // Stage 2: fetch 10^-q for q = exp10 - 8 and Booth-encode the significand

  // The table entry lies below 10^-q by less than one unit in 64 bits. Over
  // all FP32 inputs this error never moves a value across a rounding
  // boundary, except at exact ties, which are flagged separately.

  logic [63:0] power;
  logic [1:0]  power_shift_low;

  rfmt_num_pow10 u_pow10 (
    .index     (decimal_exp_s1 + 7'd45),
    .mantissa  (power),
    .shift_low (power_shift_low)
  );

  logic [BOOTH_DIGITS-1:0] booth_neg;
  logic [BOOTH_DIGITS-1:0] booth_one;
  logic [BOOTH_DIGITS-1:0] booth_two;

  always_comb begin
    logic [26:0] padded;
    padded = {2'b00, significand_s1, 1'b0};
    for (int i = 0; i < BOOTH_DIGITS; i++) begin
      booth_neg[i] = padded[2*i+2];
      booth_one[i] = padded[2*i+1] ^ padded[2*i];
      booth_two[i] = (padded[2*i+2] & ~padded[2*i+1] & ~padded[2*i])
                   | (~padded[2*i+2] & padded[2*i+1] & padded[2*i]);
    end
  end

  // Find the product shift, 57 to 60 bits, from s mod 4 and the binary exponent
  logic [1:0] window;

  assign window = power_shift_low - binary_exp_s1[1:0] + 2'd2;

  // Flag exact halfway cases from the trailing zeros of the significand.
  // The scaled value m * 2^(e-23) / 10^q has a fraction of exactly one half
  // when tz(m) = q - e + 22, and one decimal place further up when it is
  // q - e + 23. No other case can tie.
  logic [4:0]        trailing_zeros;
  logic signed [9:0] tie_gap;
  logic              tie_nine;
  logic              tie_ten;

  always_comb begin
    trailing_zeros = 5'd24;
    for (int i = 23; i >= 0; i--)
      if (significand_s1[i])
        trailing_zeros = 5'(i);
  end

  assign tie_gap  = 10'(signed'(decimal_exp_s1)) - 10'(binary_exp_s1) + 10'sd14;
  assign tie_nine = tie_gap == 10'(trailing_zeros);
  assign tie_ten  = tie_gap + 10'sd1 == 10'(trailing_zeros);

  logic [63:0]             power_s2;
  logic [BOOTH_DIGITS-1:0] booth_neg_s2;
  logic [BOOTH_DIGITS-1:0] booth_one_s2;
  logic [BOOTH_DIGITS-1:0] booth_two_s2;
  logic [1:0]              window_s2;
  logic                    tie_nine_s2;
  logic                    tie_ten_s2;

  always_ff @(posedge stage_clk[2]) begin
    power_s2     <= power;
    booth_neg_s2 <= booth_neg;
    booth_one_s2 <= booth_one;
    booth_two_s2 <= booth_two;
    window_s2    <= window;
    tie_nine_s2  <= tie_nine;
    tie_ten_s2   <= tie_ten;
  end

  // Stage 3: partial products and carry-save reduction

  // Rows use the usual sign-extension constants (~s s s on row 0, 1 ~s on
  // the others) and carry the +1 of each negative row in the next row.
  logic [BOOTH_DIGITS-1:0][PRODUCT_WIDTH-1:0] partial;

  always_comb begin
    logic [64:0] magnitude;
    logic [64:0] term;
    logic [90:0] row;
    for (int i = 0; i < BOOTH_DIGITS; i++) begin
      if (booth_one_s2[i])
        magnitude = {1'b0, power_s2};
      else if (booth_two_s2[i])
        magnitude = {power_s2, 1'b0};
      else
        magnitude = '0;
      term = magnitude ^ {65{booth_neg_s2[i]}};
      if (i == 0) begin
        row = {23'd0, ~booth_neg_s2[0], booth_neg_s2[0], booth_neg_s2[0], term};
      end else begin
        row = 91'({1'b1, ~booth_neg_s2[i], term}) << (2 * i);
        row[2*i-2] = booth_neg_s2[i-1];
      end
      partial[i] = row[PRODUCT_WIDTH-1:0];
    end
  end

  logic [PRODUCT_WIDTH-1:0] product_sum;
  logic [PRODUCT_WIDTH-1:0] product_carry;

  rfmt_num_csa #(
    .ROWS  (BOOTH_DIGITS),
    .WIDTH (PRODUCT_WIDTH)
  ) u_csa (
    .rows  (partial),
    .sum   (product_sum),
    .carry (product_carry)
  );

  logic [PRODUCT_WIDTH-1:0] product_sum_s3;
  logic [PRODUCT_WIDTH-1:0] product_carry_s3;
  logic [1:0]               window_s3;
  logic                     tie_nine_s3;
  logic                     tie_ten_s3;

  always_ff @(posedge stage_clk[3]) begin
    product_sum_s3   <= product_sum;
    product_carry_s3 <= product_carry;
    window_s3        <= window_s2;
    tie_nine_s3      <= tie_nine_s2;
    tie_ten_s3       <= tie_ten_s2;
  end

  // Stage 4: resolve the upper product bits

  logic [PRODUCT_WIDTH-1:0] product;

  rfmt_num_add #(
    .WIDTH (PRODUCT_WIDTH)
  ) u_product_add (
    .a         (product_sum_s3),
    .b         (product_carry_s3),
    .carry_in  (1'b0),
    .sum       (product)
  );

  logic [31:0] top_s4;
  logic [1:0]  window_s4;
  logic        tie_nine_s4;
  logic        tie_ten_s4;

  always_ff @(posedge stage_clk[4]) begin
    top_s4      <= product[PRODUCT_WIDTH-1:TOP_LSB];
    window_s4   <= window_s3;
    tie_nine_s4 <= tie_nine_s3;
    tie_ten_s4  <= tie_ten_s3;
  end

  // Stage 5: round to nine significant digits

  // The scaled value has nine digits, or ten when exp10 was one low.

  logic [30:0] scaled;
  logic        round_bit;
  logic        ten_digits;
  logic        odd_kept;
  logic        nine_addend;
  logic [2:0]  ten_addend;
  logic [30:0] nine_sum;
  logic [30:0] ten_sum;

  assign scaled     = 31'(top_s4 >> (3'(window_s4) + 3'd1));
  assign round_bit  = top_s4[5'(window_s4)];
  assign ten_digits = scaled >= 31'd1_000_000_000;

  // Round a ten-digit value by adding 5, so that the converter can drop its
  // last digit. On an exact tie the value is 10k + 5 once the round bit is
  // added, bit 1 of that sum is set exactly when k is odd, and 4 or 5 is
  // added to reach the even neighbour.
  assign odd_kept = scaled[1] ^ (scaled[0] & round_bit);

  assign nine_addend = tie_nine_s4 ? scaled[0] : round_bit;
  assign ten_addend  = tie_ten_s4 ? 3'd4 + 3'(round_bit) + 3'(odd_kept) : 3'd5;

  // Form both sums while the digit count is compared
  rfmt_num_add #(
    .WIDTH (31)
  ) u_nine_add (
    .a         (scaled),
    .b         (31'd0),
    .carry_in  (nine_addend),
    .sum       (nine_sum)
  );

  rfmt_num_add #(
    .WIDTH (31)
  ) u_ten_add (
    .a         (scaled),
    .b         (31'(ten_addend)),
    .carry_in  (1'b0),
    .sum       (ten_sum)
  );

  assign round_value = ten_digits ? ten_sum : nine_sum;

endmodule
