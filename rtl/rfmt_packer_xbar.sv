// Packer byte crossbar

module rfmt_packer_xbar
  import rfmt_pkg::*;
#(
  parameter int NUM_LANES = 3
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_en,
  input  logic                         advance,
  input  logic [NUM_LANES:0]           pop,
  input  logic [(NUM_LANES+1)*5-1:0]   head_len,

  input  logic                         slot_valid,
  input  logic [NUM_LANES:0]           slot_take,
  input  logic [(NUM_LANES+1)*5-1:0]   slot_pos,
  input  logic [(NUM_LANES+1)*2-1:0]   slot_suffix,
  input  logic [7:0]                   slot_delim,
  input  logic [4:0]                   slot_start,
  input  logic [4:0]                   slot_end,
  input  logic                         slot_complete,
  input  logic                         slot_last,
  input  logic                         slot_split,

  input  logic [NUM_LANES*66-1:0]      num_text,
  input  logic [127:0]                 piece_text,

  output logic                         placed_valid,
  output logic [255:0]                 placed_bytes,
  output logic [4:0]                   placed_start,
  output logic [4:0]                   placed_end,
  output logic                         placed_complete,
  output logic                         placed_last,
  output logic                         placed_split,
  output logic [NUM_LANES:0]           lane_credit
);

  localparam int LANES  = NUM_LANES + 1;
  localparam int STRING = NUM_LANES;

  localparam logic [1:0] SUFFIX_DELIM = 2'd1;
  localparam logic [1:0] SUFFIX_LF    = 2'd2;
  localparam logic [1:0] SUFFIX_CRLF  = 2'd3;

  localparam logic [7:0] CHAR_LF = 8'h0A;
  localparam logic [7:0] CHAR_CR = 8'h0D;

  // Numeric lanes travel as 5-bit character codes, which is cheaper to rotate
  // than ASCII. A record symbol s becomes {1, s}, code 0 is an empty position
  // and the other small codes carry letters and separators.
  localparam logic [4:0] CODE_I     = 5'd1;
  localparam logic [4:0] CODE_N     = 5'd2;
  localparam logic [4:0] CODE_F     = 5'd3;
  localparam logic [4:0] CODE_A     = 5'd4;
  localparam logic [4:0] CODE_DELIM = 5'd5;
  localparam logic [4:0] CODE_LF    = 5'd6;
  localparam logic [4:0] CODE_CR    = 5'd7;
  localparam logic [4:0] CODE_MINUS = {1'b1, SYM_MINUS};

  // Find text and suffix positions on a length thermometer
  function automatic logic text_at(input logic [15:0] mask, input int i);
    text_at = (i < 16) && mask[i % 16];
  endfunction

  function automatic logic first_at(input logic [15:0] mask, input int i);
    logic below;
    logic here;
    below    = (i == 0) || mask[(i + 15) % 16];
    here     = (i < 16) && mask[i % 16];
    first_at = (i <= 16) && below && !here;
  endfunction

  function automatic logic second_at(input logic [15:0] mask, input int i);
    second_at = (i >= 1) && first_at(mask, i - 1);
  endfunction

  // Turn a numeric record into codes with its delimiter or terminator
  function automatic logic [89:0] numeric_field(input logic [65:0] record, input logic [15:0] mask,
                                                input logic [1:0] suffix);
    logic [1:0]  special;
    logic [63:0] sym;
    logic [79:0] text;
    logic [4:0]  first;
    logic [4:0]  second;

    special = record[1:0];
    sym     = record[65:2];

    text = '0;
    if (special == SPECIAL_NONE) begin
      for (int i = 0; i < 16; i++)
        text[i*5 +: 5] = {1'b1, sym[i*4 +: 4]};
    end else if (sym[3:0] == SYM_MINUS) begin
      text[19:0] = (special == SPECIAL_INF) ? {CODE_F, CODE_N, CODE_I, CODE_MINUS}
                                            : {CODE_N, CODE_A, CODE_N, CODE_MINUS};
    end else begin
      text[14:0] = (special == SPECIAL_INF) ? {CODE_F, CODE_N, CODE_I} : {CODE_N, CODE_A, CODE_N};
    end

    case (suffix)
      SUFFIX_DELIM: first = CODE_DELIM;
      SUFFIX_LF:    first = CODE_LF;
      SUFFIX_CRLF:  first = CODE_CR;
      default:      first = 5'd0;
    endcase
    second = (suffix == SUFFIX_CRLF) ? CODE_LF : 5'd0;

    numeric_field = '0;
    for (int i = 0; i < 18; i++)
      if (text_at(mask, i))
        numeric_field[i*5 +: 5] = text[i*5 +: 5];
      else if (first_at(mask, i))
        numeric_field[i*5 +: 5] = first;
      else if (second_at(mask, i))
        numeric_field[i*5 +: 5] = second;
  endfunction

  // Map a code back to ASCII
  function automatic logic [7:0] code_char(input logic [4:0] code, input logic [7:0] delim);
    if (code[4]) begin
      case (code[3:0])
        SYM_MINUS: code_char = 8'h2D;
        SYM_POINT: code_char = 8'h2E;
        SYM_EXP:   code_char = 8'h65;
        SYM_PLUS:  code_char = 8'h2B;
        default:   code_char = {4'h3, code[3:0]};
      endcase
    end else begin
      case (code)
        CODE_I:     code_char = 8'h69;
        CODE_N:     code_char = 8'h6E;
        CODE_F:     code_char = 8'h66;
        CODE_A:     code_char = 8'h61;
        CODE_DELIM: code_char = delim;
        CODE_LF:    code_char = CHAR_LF;
        CODE_CR:    code_char = CHAR_CR;
        default:    code_char = 8'h00;
      endcase
    end
  endfunction

  // Decode each text length into a thermometer that is zero unless the lane
  // was taken. Doing it a cycle early keeps length compares out of the
  // crossbar stage.
  logic [15:0] slot_mask [LANES];
  logic        advance_clk;

  rfmt_clock_gate u_advance_gate (
    .clk     (clk),
    .en      (advance),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (advance_clk)
  );

  always_ff @(posedge advance_clk)
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < 16; i++)
        slot_mask[l][i] <= pop[l] && 5'(i) < head_len[l*5 +: 5];

  // Capture the popped records

  wire  [NUM_LANES*66-1:0] slot_record;
  logic [127:0]            slot_piece_text;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_record
    logic        record_clk;
    logic [65:0] record;

    rfmt_clock_gate u_gate (
      .clk     (clk),
      .en      (pop[l]),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (record_clk)
    );

    always_ff @(posedge record_clk)
      record <= num_text[l*66 +: 66];

    assign slot_record[l*66 +: 66] = record;
  end

  logic piece_clk;

  rfmt_clock_gate u_piece_gate (
    .clk     (clk),
    .en      (pop[STRING]),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (piece_clk)
  );

  always_ff @(posedge piece_clk)
    slot_piece_text <= piece_text;

  // Place the numeric fields
  logic [159:0] numeric_placed [NUM_LANES];

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_numeric
    logic [89:0] field;

    assign field = numeric_field(slot_record[l*66 +: 66], slot_mask[l], slot_suffix[l*2 +: 2]);

    rfmt_packer_rotate #(
      .WIDTH  (5),
      .LENGTH (18)
    ) u_rotate (
      .field  (field),
      .pos    (slot_pos[l*5 +: 5]),
      .placed (numeric_placed[l])
    );
  end

  // Place the string piece
  logic [143:0] piece_field;
  logic [255:0] piece_placed;

  always_comb begin
    logic [1:0] suffix;
    logic [7:0] first;

    suffix = slot_suffix[STRING*2 +: 2];

    case (suffix)
      SUFFIX_DELIM: first = slot_delim;
      SUFFIX_LF:    first = CHAR_LF;
      default:      first = CHAR_CR;
    endcase

    piece_field = '0;
    for (int i = 0; i < 18; i++)
      if (text_at(slot_mask[STRING], i))
        piece_field[i*8 +: 8] = slot_piece_text[(i % 16)*8 +: 8];
      else if (first_at(slot_mask[STRING], i) && suffix != 2'd0)
        piece_field[i*8 +: 8] = first;
      else if (second_at(slot_mask[STRING], i) && suffix == SUFFIX_CRLF)
        piece_field[i*8 +: 8] = CHAR_LF;
  end

  rfmt_packer_rotate #(
    .WIDTH  (8),
    .LENGTH (18)
  ) u_piece_rotate (
    .field  (piece_field),
    .pos    (slot_pos[STRING*5 +: 5]),
    .placed (piece_placed)
  );

  // Merge the lanes and decode the codes
  logic [255:0] run_bytes;

  always_comb
    for (int b = 0; b < 32; b++) begin
      logic [4:0] code;
      code = '0;
      for (int l = 0; l < NUM_LANES; l++)
        code |= numeric_placed[l][b*5 +: 5];
      run_bytes[b*8 +: 8] = code_char(code, slot_delim) | piece_placed[b*8 +: 8];
    end

  // Register the merged run
  always_ff @(posedge advance_clk) begin
    placed_bytes <= run_bytes;
    placed_start <= slot_start;
    placed_end   <= slot_end;
  end

  always_ff @(posedge clk)
    if (rst) begin
      placed_valid    <= 1'b0;
      placed_complete <= 1'b0;
      placed_last     <= 1'b0;
      placed_split    <= 1'b0;
      lane_credit     <= '0;
    end else begin
      if (advance) begin
        placed_valid    <= slot_valid;
        placed_complete <= slot_complete;
        placed_last     <= slot_last;
        placed_split    <= slot_split;
      end
      lane_credit     <= advance ? slot_take : '0;
    end

endmodule
