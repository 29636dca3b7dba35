// DATE calendar fields

module rfmt_num_date (
  input  logic [4:1]  stage_clk,
  input  logic [31:0] value,
  output logic        in_range,
  output logic [13:0] year,
  output logic [8:0]  day_of_year
);

  // Days n are counted from -0400-03-01 in March-based years, so that the
  // leap day closes each year. As in the Neri-Schneider calendar algorithm,
  // (4n + 3) / 146097 is the century, and the remainder with its two low bits
  // set, divided by 1461, is the year of the century. Each quotient is first
  // guessed from leading bits, at most one low, and then corrected. The
  // guesses hold over 0000-01-01 to 9999-12-31 only.
  localparam logic [21:0] DAY_OFFSET    = 22'd865565;
  localparam logic [10:0] CENTURY_BIAS  = 11'd419;
  localparam logic [5:0]  CENTURY_RECIP = 6'd57;
  localparam logic [17:0] CENTURY_DAYS  = 18'd146097;
  localparam logic [6:0]  YEAR_RECIP    = 7'd89;
  localparam logic [11:0] YEARS4_DAYS   = 12'd1461;

  // Stage 1: four times the day count plus three, and a century guess

  logic [10:0] century_base;
  logic [16:0] century_product;

  assign in_range = $signed(value) >= -32'sd719528 && $signed(value) <= 32'sd2932896;

  assign century_base    = value[21:11] + CENTURY_BIAS;
  assign century_product = century_base * CENTURY_RECIP;

  logic [23:0] day4_s1;
  logic [6:0]  century_guess_s1;

  always_ff @(posedge stage_clk[1]) begin
    day4_s1          <= {value[21:0] + DAY_OFFSET, 2'b11};
    century_guess_s1 <= century_product[16:10];
  end

  // Stage 2: remainders of the guessed century and of the next one

  logic [23:0] century_rest;
  logic [23:0] next_rest;
  logic        century_over;

  assign century_rest = day4_s1 - 24'(century_guess_s1) * 24'(CENTURY_DAYS);
  assign next_rest    = day4_s1 - (24'(century_guess_s1) + 24'd1) * 24'(CENTURY_DAYS);
  assign century_over = !next_rest[23];

  logic [17:0] century_day4_s2;
  logic [6:0]  century_s2;

  always_ff @(posedge stage_clk[2]) begin
    century_day4_s2 <= (century_over ? next_rest[17:0] : century_rest[17:0]) | 18'd3;
    century_s2      <= century_guess_s1 + 7'(century_over);
  end

  // Stage 3: guess the year of the century

  logic [16:0] year_product;

  assign year_product = century_day4_s2[17:8] * YEAR_RECIP;

  logic [17:0] century_day4_s3;
  logic [6:0]  century_s3;
  logic [6:0]  year_guess_s3;

  always_ff @(posedge stage_clk[3]) begin
    century_day4_s3 <= century_day4_s2;
    century_s3      <= century_s2;
    year_guess_s3   <= year_product[15:9];
  end

  // Stage 4: remainder of the guessed year, below two four-year cycles

  logic [17:0] year_rest;

  assign year_rest = century_day4_s3 - 18'(year_guess_s3) * 18'(YEARS4_DAYS);

  logic [11:0] year_rest_s4;
  logic [6:0]  century_s4;
  logic [6:0]  year_guess_s4;

  always_ff @(posedge stage_clk[4]) begin
    year_rest_s4  <= year_rest[11:0];
    century_s4    <= century_s3;
    year_guess_s4 <= year_guess_s3;
  end

  // Stage 5: correct the year, move January and February to the next year

  logic        year_over;
  logic        january;
  logic [11:0] year_fixed;

  // The March-based day of the year is 306 or more from January 1st on
  assign year_over  = year_rest_s4 >= YEARS4_DAYS;
  assign january    = year_over ? year_rest_s4 >= 12'd2685 : year_rest_s4 >= 12'd1224;
  assign year_fixed = year_over ? year_rest_s4 - YEARS4_DAYS : year_rest_s4;

  assign year        = 14'(century_s4) * 14'd100 + 14'(year_guess_s4) + 14'(year_over) + 14'(january) - 14'd400;
  assign day_of_year = year_fixed[10:2];

endmodule
