// Numeric lane

module rfmt_num_lane
  import rfmt_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        in_valid,
  input  logic [2:0]  in_type,
  input  logic [3:0]  in_scale,
  input  logic        in_null,
  input  logic [31:0] in_value,
  output logic        out_valid,
  output logic [4:0]  out_len,
  output logic [1:0]  out_special,
  output logic [63:0] out_sym
);

  localparam int LAST = 10;

  localparam logic [1:0] KIND_INT  = 2'd0;
  localparam logic [1:0] KIND_DEC  = 2'd1;
  localparam logic [1:0] KIND_DATE = 2'd2;
  localparam logic [1:0] KIND_FP   = 2'd3;

  // Pipeline valid bits

  logic [LAST:1] valid_q;

  always_ff @(posedge clk) begin
    if (rst)
      valid_q <= '0;
    else
      valid_q <= {valid_q[LAST-1:1], in_valid};
  end

  // Stage 1: classify the value

  logic       live_in;
  logic       fp_in;
  logic       date_in;
  logic       date_in_range;
  logic       fp_zero;
  logic [1:0] kind_in;
  logic [1:0] special_in;
  logic       negative_in;
  logic [3:0] scale_in;

  assign live_in = in_valid & ~in_null;
  assign fp_in   = in_type == TYPE_FP32;
  assign date_in = in_type == TYPE_DATE;
  assign fp_zero = in_value[30:0] == 31'd0;

  // Scales above 9 never reach a lane. They are clamped so that a record
  // still fits in 16 characters.
  always_comb begin
    kind_in     = KIND_INT;
    special_in  = SPECIAL_NONE;
    negative_in = in_value[31];
    scale_in    = in_scale > 4'd9 ? 4'd9 : in_scale;
    if (in_type == TYPE_DECIMAL)
      kind_in = KIND_DEC;
    if (date_in && date_in_range) begin
      kind_in     = KIND_DATE;
      negative_in = 1'b0;
    end
    if (fp_in) begin
      if (in_value[30:23] == 8'hff) begin
        special_in = in_value[22:0] == 23'd0 ? SPECIAL_INF : SPECIAL_NAN;
        if (in_value[22:0] != 23'd0)
          negative_in = 1'b0;
      end else if (!fp_zero)
        kind_in = KIND_FP;
    end
  end

  // Control pipeline

  logic [LAST-1:1] null_q;
  logic [LAST-1:1] negative_q;
  logic [1:0]      kind_q [1:LAST-1];
  logic [1:0]      special_q [1:LAST-1];
  logic [3:0]      scale_q [1:8];
  logic [6:0]      exp10_q [2:8];
  logic [8:0]      day_q [5:8];
  logic [3:0]      digit_count_q [7:8];
  logic [LAST-2:1] live;

  always_ff @(posedge clk) begin
    null_q       <= {null_q[LAST-2:1], in_null};
    negative_q   <= {negative_q[LAST-2:1], negative_in};
    kind_q[1]    <= kind_in;
    special_q[1] <= special_in;
    scale_q[1]   <= scale_in;
    for (int k = 2; k < LAST; k++) begin
      kind_q[k]    <= kind_q[k-1];
      special_q[k] <= special_q[k-1];
    end
    for (int k = 2; k <= 8; k++)
      scale_q[k] <= scale_q[k-1];
  end

  for (genvar k = 1; k <= LAST - 2; k++) begin : g_live
    assign live[k] = valid_q[k] & ~null_q[k];
  end

  // Path clock gates for stages 1 to 4

  logic [4:1] fp_en;
  logic [4:1] date_en;
  logic [4:1] int_en;
  logic [4:1] clk_fp;
  logic [4:1] clk_date;
  logic [4:1] clk_int;

  assign fp_en[1]   = live_in & fp_in;
  assign date_en[1] = live_in & date_in;
  assign int_en[1]  = live_in & (~fp_in | fp_zero);

  for (genvar k = 2; k <= 4; k++) begin : g_path_en
    assign fp_en[k]   = live[k-1] & (kind_q[k-1] == KIND_FP);
    assign date_en[k] = live[k-1] & (kind_q[k-1] == KIND_DATE);
    assign int_en[k]  = live[k-1] & (kind_q[k-1] == KIND_INT || kind_q[k-1] == KIND_DEC);
  end

  for (genvar k = 1; k <= 4; k++) begin : g_path_gate
    rfmt_clock_gate u_gate_fp (
      .clk     (clk),
      .en      (fp_en[k]),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (clk_fp[k])
    );

    rfmt_clock_gate u_gate_date (
      .clk     (clk),
      .en      (date_en[k]),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (clk_date[k])
    );

    rfmt_clock_gate u_gate_int (
      .clk     (clk),
      .en      (int_en[k]),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (clk_int[k])
    );
  end

  // Stages 1 to 5: FP32 significand, calendar and integer magnitude

  logic [6:0]  fp_exp10;
  logic [30:0] fp_round_value;
  logic [13:0] date_year;
  logic [8:0]  date_day;

  rfmt_num_fp32 u_fp32 (
    .stage_clk   (clk_fp),
    .value       (in_value),
    .exp10       (fp_exp10),
    .round_value (fp_round_value)
  );

  rfmt_num_date u_date (
    .stage_clk   (clk_date),
    .value       (in_value),
    .in_range    (date_in_range),
    .year        (date_year),
    .day_of_year (date_day)
  );

  // FP32 zero of either sign takes the integer path with a magnitude of 0
  logic [31:0] int_value_s1;
  logic [31:0] magnitude_s2;
  logic [31:0] magnitude_s3;
  logic [31:0] magnitude_s4;

  always_ff @(posedge clk_int[1])
    int_value_s1 <= {in_value[31] & ~fp_in, in_value[30:0]};

  always_ff @(posedge clk_int[2])
    magnitude_s2 <= int_value_s1[31] ? 32'd0 - int_value_s1 : int_value_s1;

  always_ff @(posedge clk_int[3])
    magnitude_s3 <= magnitude_s2;

  always_ff @(posedge clk_int[4])
    magnitude_s4 <= magnitude_s3;

  always_ff @(posedge clk) begin
    exp10_q[2] <= fp_exp10;
    for (int k = 3; k <= 8; k++)
      exp10_q[k] <= exp10_q[k-1];
  end

  // Stage 5: one binary value for the converter

  logic [31:0] binary_d;
  logic [31:0] binary_s5;
  logic        clk_s5;

  always_comb begin
    unique case (kind_q[4])
      KIND_FP:   binary_d = {1'b0, fp_round_value};
      KIND_DATE: binary_d = {18'd0, date_year};
      default:   binary_d = magnitude_s4;
    endcase
  end

  rfmt_clock_gate u_gate_s5 (
    .clk     (clk),
    .en      (live[4]),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (clk_s5)
  );

  always_ff @(posedge clk_s5)
    binary_s5 <= binary_d;

  always_ff @(posedge clk) begin
    day_q[5] <= date_day;
    for (int k = 6; k <= 8; k++)
      day_q[k] <= day_q[k-1];
  end

  // Stages 6 to 9: decimal digits

  logic [9:6]  clk_conv;
  logic [3:0]  digit_count;
  logic [39:0] digits_s9;

  for (genvar k = 6; k <= 9; k++) begin : g_conv_gate
    rfmt_clock_gate u_gate_conv (
      .clk     (clk),
      .en      (live[k-1]),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (clk_conv[k])
    );
  end

  rfmt_num_bcd u_bcd (
    .stage_clk   (clk_conv),
    .value       (binary_s5),
    .digit_count (digit_count),
    .digits      (digits_s9)
  );

  always_ff @(posedge clk) begin
    digit_count_q[7] <= digit_count;
    digit_count_q[8] <= digit_count_q[7];
  end

  // Stage 9: field layout

  logic [3:0]  shift;
  logic [3:0]  point_pos;
  logic        point_on;
  logic        fraction_check;
  logic [3:0]  fraction_limit;
  logic [2:0]  lead_zeros;
  logic [3:0]  number_len;
  logic        ten_digits;
  logic        exp_on;
  logic [3:0]  exp_sign;
  logic [7:0]  exp_digits;
  logic [15:0] date_digits;

  rfmt_num_layout u_layout (
    .kind           (kind_q[8]),
    .scale          (scale_q[8]),
    .exp10          (exp10_q[8]),
    .digit_count    (digit_count_q[8]),
    .day_of_year    (day_q[8]),
    .shift          (shift),
    .point_pos      (point_pos),
    .point_on       (point_on),
    .fraction_check (fraction_check),
    .fraction_limit (fraction_limit),
    .lead_zeros     (lead_zeros),
    .number_len     (number_len),
    .ten_digits     (ten_digits),
    .exp_on         (exp_on),
    .exp_sign       (exp_sign),
    .exp_digits     (exp_digits),
    .date_digits    (date_digits)
  );

  logic [3:0]  shift_s9;
  logic [3:0]  point_pos_s9;
  logic        point_on_s9;
  logic        fraction_check_s9;
  logic [3:0]  fraction_limit_s9;
  logic [2:0]  lead_zeros_s9;
  logic [3:0]  number_len_s9;
  logic        ten_digits_s9;
  logic        exp_on_s9;
  logic [3:0]  exp_sign_s9;
  logic [7:0]  exp_digits_s9;
  logic [15:0] date_digits_s9;

  always_ff @(posedge clk_conv[9]) begin
    shift_s9          <= shift;
    point_pos_s9      <= point_pos;
    point_on_s9       <= point_on;
    fraction_check_s9 <= fraction_check;
    fraction_limit_s9 <= fraction_limit;
    lead_zeros_s9     <= lead_zeros;
    number_len_s9     <= number_len;
    ten_digits_s9     <= ten_digits;
    exp_on_s9         <= exp_on;
    exp_sign_s9       <= exp_sign;
    exp_digits_s9     <= exp_digits;
    date_digits_s9    <= date_digits;
  end

  // Stage 10: record

  logic [4:0]  len_d;
  logic [1:0]  special_d;
  logic [63:0] sym_d;
  logic        clk_out;

  rfmt_num_format u_format (
    .kind           (kind_q[9]),
    .special        (special_q[9]),
    .null_field     (null_q[9]),
    .negative       (negative_q[9]),
    .digits         (digits_s9),
    .shift          (shift_s9),
    .point_pos      (point_pos_s9),
    .point_on       (point_on_s9),
    .fraction_check (fraction_check_s9),
    .fraction_limit (fraction_limit_s9),
    .lead_zeros     (lead_zeros_s9),
    .number_len     (number_len_s9),
    .ten_digits     (ten_digits_s9),
    .exp_on         (exp_on_s9),
    .exp_sign       (exp_sign_s9),
    .exp_digits     (exp_digits_s9),
    .date_digits    (date_digits_s9),
    .len            (len_d),
    .special_out    (special_d),
    .sym            (sym_d)
  );

  rfmt_clock_gate u_gate_out (
    .clk     (clk),
    .en      (valid_q[LAST-1]),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (clk_out)
  );

  always_ff @(posedge clk_out) begin
    out_len     <= len_d;
    out_special <= special_d;
    out_sym     <= sym_d;
  end

  assign out_valid = valid_q[LAST];

endmodule
