// Binary to decimal conversion

module rfmt_num_bcd (
  input  logic [4:1]  stage_clk,
  input  logic [31:0] value,
  output logic [3:0]  digit_count,
  output logic [39:0] digits
);

  // Add 3 to each digit of 5 or more, then shift one bit in
  function automatic logic [39:0] dabble(logic [39:0] bcd, logic bit_in);
    logic [39:0] adjusted;
    for (int d = 0; d < 10; d++) begin
      if (bcd[4*d +: 4] >= 4'd5)
        adjusted[4*d +: 4] = bcd[4*d +: 4] + 4'd3;
      else
        adjusted[4*d +: 4] = bcd[4*d +: 4];
    end
    return {adjusted[38:0], bit_in};
  endfunction

  // Shift bits high to low of a value into the digits
  function automatic logic [39:0] convert(logic [39:0] bcd, logic [31:0] bits, int high, int low);
    logic [39:0] result;
    result = bcd;
    for (int i = high; i >= low; i--)
      result = dabble(result, bits[i]);
    return result;
  endfunction

  // Stage 1: bits 31 to 21, and the number of digits

  logic [39:0] bcd_1;
  logic [3:0]  count;

  assign bcd_1 = convert('0, value, 31, 21);

  always_comb begin
    logic [31:0] power;
    count = 4'd1;
    power = 32'd1;
    for (int k = 1; k < 10; k++) begin
      power = power * 32'd10;
      if (value >= power)
        count = count + 4'd1;
    end
  end

  logic [15:0] bcd_s1;
  logic [20:0] rest_s1;

  always_ff @(posedge stage_clk[1]) begin
    bcd_s1      <= bcd_1[15:0];
    rest_s1     <= value[20:0];
    digit_count <= count;
  end

  // Stage 2: bits 20 to 14

  logic [39:0] bcd_2;

  assign bcd_2 = convert(40'(bcd_s1), 32'(rest_s1), 20, 14);

  logic [23:0] bcd_s2;
  logic [13:0] rest_s2;

  always_ff @(posedge stage_clk[2]) begin
    bcd_s2  <= bcd_2[23:0];
    rest_s2 <= rest_s1[13:0];
  end

  // Stage 3: bits 13 to 7

  logic [39:0] bcd_3;

  assign bcd_3 = convert(40'(bcd_s2), 32'(rest_s2), 13, 7);

  logic [31:0] bcd_s3;
  logic [6:0]  rest_s3;

  always_ff @(posedge stage_clk[3]) begin
    bcd_s3  <= bcd_3[31:0];
    rest_s3 <= rest_s2[6:0];
  end

  // Stage 4: bits 6 to 0

  always_ff @(posedge stage_clk[4])
    digits <= convert(40'(bcd_s3), 32'(rest_s3), 6, 0);

endmodule
