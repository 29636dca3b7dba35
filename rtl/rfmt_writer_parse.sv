// Batch writer beat parser

module rfmt_writer_parse
  import rfmt_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [255:0] beat_data,

  output logic         push,
  output logic [3:0]   push_kind,
  output logic         push_end,
  output logic [1:0]   push_err,
  output logic [255:0] push_data,
  output logic [4:0]   push_index,
  output logic [1:0]   push_bank,
  output logic [7:0]   push_addr,
  output logic [7:0]   push_oob,
  output logic [4:0]   push_tile,
  output logic [2:0]   push_col,

  output logic         at_header,
  output logic         header_next,
  output logic         final_next
);

  localparam logic [2:0] PH_HEAD    = 3'd0;
  localparam logic [2:0] PH_NULL    = 3'd1;
  localparam logic [2:0] PH_VALUE   = 3'd2;
  localparam logic [2:0] PH_HEAP    = 3'd3;
  localparam logic [2:0] PH_DISCARD = 3'd4;

  // Entry kinds, one-hot
  localparam int KIND_HEADER = 0;
  localparam int KIND_NULL   = 1;
  localparam int KIND_VALUE  = 2;
  localparam int KIND_HEAP   = 3;

  // Position in the batch
  logic [2:0]  phase;
  logic [2:0]  null_index;
  logic [4:0]  column;
  logic [2:0]  band;
  logic [4:0]  heap_index;

  // Limits taken from the header
  logic [2:0]  null_last;
  logic [4:0]  column_last;
  logic [2:0]  band_last;
  logic [4:0]  heap_last;
  logic        heap_none;
  logic [6:0]  rows;
  logic [10:0] heap_len;
  logic [23:0] column_string;

  // Word position of the current value beat
  logic [7:0]  beat_addr;
  logic [1:0]  beat_bank;
  logic [7:0]  column_addr;
  logic [1:0]  column_bank;
  logic        beat_string;
  logic [7:0]  band_rows;

  // Header fields
  logic [6:0]  head_rows;
  logic [4:0]  head_cols;
  logic [10:0] head_heap;
  logic [5:0]  head_heap_beats;
  logic [23:0] head_string;
  logic        head_bad;

  // Decode and check the header
  always_comb begin
    logic [2:0]  col_type;
    logic [3:0]  col_scale;
    logic [23:0] col_bad;

    head_rows       = beat_data[6:0];
    head_cols       = beat_data[12:8];
    head_heap       = beat_data[26:16];
    head_heap_beats = 6'((head_heap + 11'd31) >> 5);

    for (int c = 0; c < 24; c++) begin
      col_type       = beat_data[64 + 8*c +: 3];
      col_scale      = beat_data[68 + 8*c +: 4];
      head_string[c] = (col_type == TYPE_STRING);
      col_bad[c]     = (5'(c) < head_cols) &&
                       ((col_type > TYPE_STRING) || (col_type == TYPE_DECIMAL && col_scale > 4'd9));
    end

    head_bad = (head_rows == 7'd0) || (head_rows > 7'd64) ||
               (head_cols == 5'd0) || (head_cols > 5'd24) ||
               (head_heap > 11'd1024) || (|col_bad);
  end

  // Check string bounds
  // An offset or a length of 2048 or more exceeds any heap, so an 11-bit sum
  // covers the rest.
  always_comb begin
    logic [15:0] offset;
    logic [15:0] length;
    logic [11:0] reach;

    for (int i = 0; i < 8; i++) begin
      offset      = beat_data[32*i +: 16];
      length      = beat_data[32*i + 16 +: 16];
      reach       = {1'b0, offset[10:0]} + {1'b0, length[10:0]};
      push_oob[i] = beat_string && band_rows[i] &&
                    ((|offset[15:11]) || (|length[15:11]) || (reach > {1'b0, heap_len}));
    end
  end

  // Classify the beat and step the position
  logic [2:0]  phase_next;
  logic [2:0]  null_index_next;
  logic [4:0]  column_next;
  logic [2:0]  band_next;
  logic [4:0]  heap_index_next;
  logic [7:0]  beat_addr_next;
  logic [1:0]  beat_bank_next;
  logic [7:0]  column_addr_next;
  logic [1:0]  column_bank_next;
  logic        load_header;
  logic        value_final;
  logic        heap_final;

  assign value_final = (column == column_last) && (band == band_last) && heap_none;
  assign heap_final  = (heap_index == heap_last);

  always_comb begin
    phase_next       = phase;
    null_index_next  = null_index;
    column_next      = column;
    band_next        = band;
    heap_index_next  = heap_index;
    beat_addr_next   = beat_addr;
    beat_bank_next   = beat_bank;
    column_addr_next = column_addr;
    column_bank_next = column_bank;
    load_header      = 1'b0;
    push             = 1'b0;
    push_kind        = 4'b0000;
    push_end         = 1'b0;
    push_err         = 2'd0;

    if (beat_valid) begin
      push = (phase != PH_DISCARD);

      case (phase)
        PH_HEAD: begin
          if (head_bad) begin
            push_end   = 1'b1;
            push_err   = 2'd1;
            phase_next = beat_last ? PH_HEAD : PH_DISCARD;
          end else if (beat_last) begin
            push_end   = 1'b1;
            push_err   = 2'd2;
          end else begin
            push_kind[KIND_HEADER] = 1'b1;
            load_header            = 1'b1;
            null_index_next        = 3'd0;
            phase_next             = PH_NULL;
          end
        end

        PH_NULL: begin
          if (beat_last) begin
            push_end   = 1'b1;
            push_err   = 2'd2;
            phase_next = PH_HEAD;
          end else begin
            push_kind[KIND_NULL] = 1'b1;
            null_index_next      = null_index + 3'd1;
            if (null_index == null_last) begin
              phase_next       = PH_VALUE;
              column_next      = 5'd0;
              band_next        = 3'd0;
              beat_addr_next   = 8'd0;
              beat_bank_next   = 2'd0;
              column_addr_next = 8'd0;
              column_bank_next = 2'd0;
            end
          end
        end

        PH_VALUE: begin
          if (beat_last && !value_final) begin
            push_end   = 1'b1;
            push_err   = 2'd2;
            phase_next = PH_HEAD;
          end else if (value_final && !beat_last) begin
            push_end   = 1'b1;
            push_err   = 2'd3;
            phase_next = PH_DISCARD;
          end else begin
            push_kind[KIND_VALUE] = 1'b1;
            push_end              = value_final;

            // Step four words down the column, or 32 words to the next column
            if (value_final) begin
              phase_next = PH_HEAD;
            end else if (band != band_last) begin
              band_next      = band + 3'd1;
              beat_addr_next = beat_addr + ((beat_bank == 2'd2) ? 8'd2 : 8'd1);
              beat_bank_next = (beat_bank == 2'd2) ? 2'd0 : beat_bank + 2'd1;
            end else begin
              band_next        = 3'd0;
              column_addr_next = column_addr + ((column_bank == 2'd0) ? 8'd10 : 8'd11);
              column_bank_next = (column_bank == 2'd0) ? 2'd2 : column_bank - 2'd1;
              beat_addr_next   = column_addr_next;
              beat_bank_next   = column_bank_next;
              if (column == column_last) begin
                phase_next      = PH_HEAP;
                heap_index_next = 5'd0;
              end else begin
                column_next = column + 5'd1;
              end
            end
          end
        end

        PH_HEAP: begin
          if (beat_last && !heap_final) begin
            push_end   = 1'b1;
            push_err   = 2'd2;
            phase_next = PH_HEAD;
          end else if (heap_final && !beat_last) begin
            push_end   = 1'b1;
            push_err   = 2'd3;
            phase_next = PH_DISCARD;
          end else begin
            push_kind[KIND_HEAP] = 1'b1;
            push_end             = heap_final;
            heap_index_next      = heap_index + 5'd1;
            if (heap_final)
              phase_next = PH_HEAD;
          end
        end

        default: begin
          if (beat_last)
            phase_next = PH_HEAD;
        end
      endcase
    end
  end

  // Store value words by bank
  // Words 0 to 2 of a beat go to lanes by bank so that the write side needs no rotation,
  // and word 3 always shares the bank of word 0.
  always_comb begin
    push_data = beat_data;
    if (phase == PH_VALUE) begin
      case (beat_bank)
        2'd1:    push_data[191:0] = {beat_data[127:64], beat_data[63:0], beat_data[191:128]};
        2'd2:    push_data[191:0] = {beat_data[63:0], beat_data[191:128], beat_data[127:64]};
        default: push_data[191:0] = beat_data[191:0];
      endcase
    end
  end

  assign push_index = (phase == PH_HEAP) ? heap_index : {2'd0, null_index};
  assign push_bank  = beat_bank;
  assign push_addr  = beat_addr;
  assign push_tile  = {band, column[4:3]};
  assign push_col   = column[2:0];

  // Look ahead for flow control
  assign at_header   = (phase == PH_HEAD);
  assign header_next = (phase_next == PH_HEAD);
  assign final_next  = ((phase_next == PH_VALUE) && (column_next == column_last) &&
                        (band_next == band_last) && heap_none) ||
                       ((phase_next == PH_HEAP) && (heap_index_next == heap_last));

  // Position registers
  always_ff @(posedge clk) begin
    if (rst) begin
      phase      <= PH_HEAD;
      null_index <= 3'd0;
      column     <= 5'd0;
      band       <= 3'd0;
      heap_index <= 5'd0;
    end else begin
      phase      <= phase_next;
      null_index <= null_index_next;
      column     <= column_next;
      band       <= band_next;
      heap_index <= heap_index_next;
    end
  end

  always_ff @(posedge clk) begin
    beat_addr   <= beat_addr_next;
    beat_bank   <= beat_bank_next;
    column_addr <= column_addr_next;
    column_bank <= column_bank_next;
    beat_string <= column_string[column_next];
    for (int i = 0; i < 8; i++)
      band_rows[i] <= ({1'b0, band_next, 3'(i)} < rows);
  end

  // Header limits
  logic limit_clk;

  rfmt_clock_gate u_limit_gate (
    .clk     (clk),
    .en      (load_header),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    null_last     <= 3'((head_cols - 5'd1) >> 2);
    column_last   <= head_cols - 5'd1;
    band_last     <= 3'((head_rows - 7'd1) >> 3);
    heap_last     <= 5'(head_heap_beats - 6'd1);
    heap_none     <= (head_heap_beats == 6'd0);
    rows          <= head_rows;
    heap_len      <= head_heap;
    column_string <= head_string;
  end

endmodule
