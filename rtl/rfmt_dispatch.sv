// Read dispatcher

module rfmt_dispatch
  import rfmt_pkg::*;
#(
  parameter int NUM_LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,

  input  logic                    batch_valid,
  output logic                    batch_ready,
  input  logic                    batch_set,
  input  logic [6:0]              batch_rows,
  input  logic [4:0]              batch_cols,
  input  logic [24*3-1:0]         batch_types,
  input  logic [24*4-1:0]         batch_scales,
  input  logic                    batch_crlf,
  input  logic [7:0]              batch_delim,

  output logic                    read_set,
  output logic [2:0]              bank_re,
  output logic [3*8-1:0]          bank_raddr,
  input  logic [3*64-1:0]         bank_rdata,

  output logic                    null_re,
  output logic [5:0]              null_raddr,
  input  logic [63:0]             null_rdata,

  output logic [NUM_LANES-1:0]    lane_valid,
  output logic [NUM_LANES*3-1:0]  lane_type,
  output logic [NUM_LANES*4-1:0]  lane_scale,
  output logic [NUM_LANES-1:0]    lane_null,
  output logic [NUM_LANES*32-1:0] lane_value,
  input  logic [NUM_LANES-1:0]    lane_credit,

  output logic                    sq_valid,
  output logic [10:0]             sq_offset,
  output logic [10:0]             sq_len,
  output logic                    sq_null,
  output logic                    sq_set,
  output logic                    sq_eob,
  input  logic                    sq_credit,

  output logic [2:0]              seq_push,
  output logic [3*3-1:0]          seq_lane,
  output logic [2:0]              seq_eor,
  output logic [2:0]              seq_eob,
  output logic                    seq_crlf,
  output logic [7:0]              seq_delim,
  input  logic                    seq_ready,

  output logic [1:0]              disp_set_done,
  output logic                    idle
);

  // Lanes a group can fill
  localparam int GROUP_LANES = (NUM_LANES < 3) ? NUM_LANES : 3;

  // Credit counter widths
  localparam int LANE_CREDIT_BITS = $clog2(FIELD_FIFO_DEPTH + 1);
  localparam int SQ_CREDIT_BITS   = $clog2(STR_QUEUE_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Column groups of an incoming batch
  //
  // A row always splits the same way, so the length of the group that starts at
  // each column is worked out once per batch from the column types.

  logic [23:0] new_string;
  logic [47:0] new_len;
  logic [23:0] new_end;

  always_comb begin
    logic [2:0] string_run;
    logic [2:0] in_row;
    logic       take_two;
    logic       take_three;
    logic [1:0] len;

    for (int c = 0; c < 24; c++)
      new_string[c] = (batch_types[3*c +: 3] == TYPE_STRING);

    for (int c = 0; c < 24; c++) begin
      for (int o = 0; o < 3; o++) begin
        in_row[o]     = (c + o) < int'(batch_cols);
        string_run[o] = in_row[o] && (c + o < 24) && new_string[(c + o) % 24];
      end

      take_two   = in_row[1] && !(string_run[0] && string_run[1]) &&
                   (32'(!string_run[0]) + 32'(!string_run[1]) <= GROUP_LANES);
      take_three = take_two && in_row[2] &&
                   (32'(string_run[0]) + 32'(string_run[1]) + 32'(string_run[2]) <= 1) &&
                   (32'(!string_run[0]) + 32'(!string_run[1]) + 32'(!string_run[2]) <= GROUP_LANES);
      len        = take_three ? 2'd3 : (take_two ? 2'd2 : 2'd1);

      new_len[2*c +: 2] = len;
      new_end[c]        = (c + int'(len)) >= int'(batch_cols);
    end
  end

  // ---------------------------------------------------------------------------
  // Current batch

  logic            active;
  logic            cur_set;
  logic [5:0]      last_row;
  logic [3:0]      cur_bands;
  logic [1:0]      cur_tiles;
  logic            cur_crlf;
  logic [7:0]      cur_delim;
  logic [24*3-1:0] col_types;
  logic [24*4-1:0] col_scales;
  logic [23:0]     col_string;
  logic [47:0]     col_len;
  logic [23:0]     col_end;

  // Current group
  logic [4:0]      cg_col;
  logic [1:0]      cg_len;
  logic            cg_end;
  logic [2:0]      cg_string;
  logic [8:0]      cg_type;
  logic [11:0]     cg_scale;

  // Row position and word of the group's first column
  logic [5:0]      row;
  logic            row_last;
  logic [3:0]      row_addr;
  logic [1:0]      row_bank;
  logic [7:0]      word_addr;
  logic [1:0]      word_bank;

  // Credits
  logic [LANE_CREDIT_BITS-1:0] lane_count [NUM_LANES];
  logic [SQ_CREDIT_BITS-1:0]   sq_count;
  logic            marker_block;

  // ---------------------------------------------------------------------------
  // Issue decision

  logic                 tiles_ok;
  logic [23:0]          row_nulls;
  logic                 cg_has_string;
  logic                 batch_end;
  logic [NUM_LANES-1:0] lane_need;
  logic                 lanes_ok;
  logic                 string_ok;
  logic                 marker_ok;
  logic                 issue;
  logic                 load;
  logic [1:0]           numeric_count;

  assign cg_has_string = |cg_string;
  assign batch_end     = cg_end & row_last;
  assign numeric_count = cg_len - 2'(cg_has_string);

  always_comb begin
    lanes_ok = 1'b1;
    for (int k = 0; k < NUM_LANES; k++) begin
      lane_need[k] = (k < int'(numeric_count));
      if (lane_need[k] && (lane_count[k] == '0))
        lanes_ok = 1'b0;
    end
  end

  // The end-of-batch marker takes the queue slot after the last field, so a
  // string may not issue in the next cycle, and the marker needs its own credit.
  assign string_ok = !cg_has_string || ((sq_count != '0) && !marker_block);
  assign marker_ok = !batch_end || (sq_count > SQ_CREDIT_BITS'(cg_has_string));
  assign issue     = active && tiles_ok && seq_ready && lanes_ok && string_ok && marker_ok;

  assign batch_ready = !active || (issue && batch_end);
  assign load        = batch_valid && batch_ready;

  // ---------------------------------------------------------------------------
  // Sequence entries

  // Number each numeric column by the lane it goes to
  logic [2:0] position_lane [3];

  assign position_lane[0] = 3'd0;
  assign position_lane[1] = cg_string[0] ? 3'd0 : 3'd1;
  assign position_lane[2] = (cg_string[0] || cg_string[1]) ? 3'd1 : 3'd2;

  always_comb begin
    for (int o = 0; o < 3; o++) begin
      seq_push[o]        = issue && (o < int'(cg_len));
      seq_lane[3*o +: 3] = cg_string[o] ? LANE_STRING : position_lane[o];
      seq_eor[o]         = cg_end && (o == int'(cg_len) - 1);
      seq_eob[o]         = seq_eor[o] && row_last;
    end
  end

  assign seq_crlf  = cur_crlf;
  assign seq_delim = cur_delim;

  // ---------------------------------------------------------------------------
  // Bank reads
  //
  // Column o of the group is word g + 32o, which lies in bank (b + 2o) mod 3.

  logic [7:0] pos_addr [3];
  logic [1:0] pos_bank [3];
  logic       pos_null [3];

  always_comb begin
    pos_addr[0] = word_addr;
    pos_addr[1] = word_addr + ((word_bank == 2'd0) ? 8'd10 : 8'd11);
    pos_addr[2] = word_addr + ((word_bank == 2'd2) ? 8'd22 : 8'd21);
    pos_bank[0] = word_bank;
    pos_bank[1] = (word_bank == 2'd0) ? 2'd2 : word_bank - 2'd1;
    pos_bank[2] = (word_bank == 2'd2) ? 2'd0 : word_bank + 2'd1;
    for (int o = 0; o < 3; o++)
      pos_null[o] = (int'(cg_col) + o < 24) ? row_nulls[(int'(cg_col) + o) % 24] : 1'b0;
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      bank_re[j]         = 1'b0;
      bank_raddr[8*j +: 8] = pos_addr[0];
      for (int o = 0; o < 3; o++) begin
        if (pos_bank[o] == 2'(j)) begin
          bank_re[j]           = issue && (o < int'(cg_len));
          bank_raddr[8*j +: 8] = pos_addr[o];
        end
      end
    end
  end

  assign read_set = cur_set;

  // ---------------------------------------------------------------------------
  // Field routing

  logic [NUM_LANES-1:0]   issue_lane_valid;
  logic [NUM_LANES*2-1:0] issue_lane_bank;
  logic [NUM_LANES*3-1:0] issue_lane_type;
  logic [NUM_LANES*4-1:0] issue_lane_scale;
  logic [NUM_LANES-1:0]   issue_lane_null;
  logic [1:0]             issue_string_bank;
  logic                   issue_string_null;

  // Lane k takes the k-th numeric column of the group
  always_comb begin
    int src;

    for (int k = 0; k < NUM_LANES; k++) begin
      src = k;
      for (int o = 0; o < 3; o++)
        if (cg_string[o] && (o <= k))
          src = k + 1;
      if (src > 2)
        src = 2;
      issue_lane_valid[k]        = issue && lane_need[k];
      issue_lane_bank[2*k +: 2]  = pos_bank[src];
      issue_lane_type[3*k +: 3]  = cg_type[3*src +: 3];
      issue_lane_scale[4*k +: 4] = cg_scale[4*src +: 4];
      issue_lane_null[k]         = pos_null[src];
    end

    issue_string_bank = pos_bank[0];
    issue_string_null = pos_null[0];
    for (int o = 1; o < 3; o++) begin
      if (cg_string[o]) begin
        issue_string_bank = pos_bank[o];
        issue_string_null = pos_null[o];
      end
    end
  end

  logic feed_busy;

  rfmt_dispatch_feed #(
    .NUM_LANES (NUM_LANES)
  ) u_feed (
    .clk                (clk),
    .rst                (rst),
    .test_en            (test_en),
    .issue              (issue),
    .issue_lane_valid   (issue_lane_valid),
    .issue_lane_bank    (issue_lane_bank),
    .issue_lane_type    (issue_lane_type),
    .issue_lane_scale   (issue_lane_scale),
    .issue_lane_null    (issue_lane_null),
    .issue_string_valid (issue && cg_has_string),
    .issue_string_bank  (issue_string_bank),
    .issue_string_null  (issue_string_null),
    .issue_odd          (row[0]),
    .issue_set          (cur_set),
    .issue_eob          (issue && batch_end),
    .bank_rdata         (bank_rdata),
    .lane_valid         (lane_valid),
    .lane_type          (lane_type),
    .lane_scale         (lane_scale),
    .lane_null          (lane_null),
    .lane_value         (lane_value),
    .sq_valid           (sq_valid),
    .sq_offset          (sq_offset),
    .sq_len             (sq_len),
    .sq_null            (sq_null),
    .sq_set             (sq_set),
    .sq_eob             (sq_eob),
    .disp_set_done      (disp_set_done),
    .busy               (feed_busy)
  );

  // ---------------------------------------------------------------------------
  // Null tiles

  rfmt_dispatch_nulls u_nulls (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .active      (active),
    .cur_set     (cur_set),
    .cur_bands   (cur_bands),
    .cur_tiles   (cur_tiles),
    .pend_valid  (batch_valid),
    .pend_set    (batch_set),
    .pend_tiles  (2'((batch_cols + 5'd7) >> 3)),
    .load        (load),
    .band_done   (issue && cg_end && ((row[2:0] == 3'd7) || row_last)),
    .row_in_band (row[2:0]),
    .tiles_ok    (tiles_ok),
    .row_nulls   (row_nulls),
    .null_re     (null_re),
    .null_raddr  (null_raddr),
    .null_rdata  (null_rdata)
  );

  // ---------------------------------------------------------------------------
  // Batch registers

  logic batch_clk;

  rfmt_clock_gate u_batch_gate (
    .clk     (clk),
    .en      (load),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (batch_clk)
  );

  always_ff @(posedge batch_clk) begin
    cur_set    <= batch_set;
    last_row   <= 6'(batch_rows - 7'd1);
    cur_bands  <= 4'((batch_rows + 7'd7) >> 3);
    cur_tiles  <= 2'((batch_cols + 5'd7) >> 3);
    cur_crlf   <= batch_crlf;
    cur_delim  <= batch_delim;
    col_types  <= batch_types;
    col_scales <= batch_scales;
    col_string <= new_string;
    col_len    <= new_len;
    col_end    <= new_end;
  end

  // ---------------------------------------------------------------------------
  // Group walk

  logic [4:0]  next_col;
  logic [1:0]  next_len;
  logic        next_end;
  logic [2:0]  next_string;
  logic [8:0]  next_type;
  logic [11:0] next_scale;
  logic        advance;

  assign advance = load || (issue && !batch_end);

  // Look up the next group in the current batch, or the first one of a new batch
  always_comb begin
    int idx;

    idx      = 0;
    next_col = cg_end ? 5'd0 : cg_col + 5'(cg_len);
    if (load)
      next_col = 5'd0;

    if (load) begin
      next_len = new_len[1:0];
      next_end = new_end[0];
      for (int o = 0; o < 3; o++) begin
        next_string[o]       = new_string[o] && (o < int'(new_len[1:0]));
        next_type[3*o +: 3]  = batch_types[3*o +: 3];
        next_scale[4*o +: 4] = batch_scales[4*o +: 4];
      end
    end else begin
      next_len = col_len[2*next_col +: 2];
      next_end = col_end[next_col];
      for (int o = 0; o < 3; o++) begin
        idx                  = (int'(next_col) + o) % 24;
        next_string[o]       = col_string[idx] && (o < int'(next_len));
        next_type[3*o +: 3]  = col_types[3*idx +: 3];
        next_scale[4*o +: 4] = col_scales[4*idx +: 4];
      end
    end
  end

  logic group_clk;

  rfmt_clock_gate u_group_gate (
    .clk     (clk),
    .en      (advance),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    cg_col    <= next_col;
    cg_len    <= next_len;
    cg_end    <= next_end;
    cg_string <= next_string;
    cg_type   <= next_type;
    cg_scale  <= next_scale;
  end

  // Track the batch in hand
  always_ff @(posedge clk) begin
    if (rst) begin
      active       <= 1'b0;
      marker_block <= 1'b0;
    end else begin
      marker_block <= issue && batch_end;
      if (load)
        active <= 1'b1;
      else if (issue && batch_end)
        active <= 1'b0;
    end
  end

  // Step the row and the word position
  always_ff @(posedge clk) begin
    if (load) begin
      row       <= 6'd0;
      row_last  <= (batch_rows == 7'd1);
      row_addr  <= 4'd0;
      row_bank  <= 2'd0;
      word_addr <= 8'd0;
      word_bank <= 2'd0;
    end else if (issue && cg_end) begin
      row      <= row + 6'd1;
      row_last <= (row + 6'd1 == last_row);
      if (row[0]) begin
        row_addr  <= row_addr + 4'(row_bank == 2'd2);
        row_bank  <= (row_bank == 2'd2) ? 2'd0 : row_bank + 2'd1;
        word_addr <= 8'(row_addr) + 8'(row_bank == 2'd2);
        word_bank <= (row_bank == 2'd2) ? 2'd0 : row_bank + 2'd1;
      end else begin
        word_addr <= 8'(row_addr);
        word_bank <= row_bank;
      end
    end else if (issue) begin
      case (cg_len)
        2'd1: begin
          word_addr <= pos_addr[1];
          word_bank <= pos_bank[1];
        end
        2'd2: begin
          word_addr <= pos_addr[2];
          word_bank <= pos_bank[2];
        end
        default: begin
          word_addr <= word_addr + 8'd32;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Credits

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_LANES; k++) begin
      if (rst)
        lane_count[k] <= LANE_CREDIT_BITS'(FIELD_FIFO_DEPTH);
      else
        lane_count[k] <= lane_count[k] - LANE_CREDIT_BITS'(issue && lane_need[k]) +
                         LANE_CREDIT_BITS'(lane_credit[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      sq_count <= SQ_CREDIT_BITS'(STR_QUEUE_DEPTH);
    else
      sq_count <= sq_count - SQ_CREDIT_BITS'(issue && cg_has_string) -
                  SQ_CREDIT_BITS'(issue && batch_end) + SQ_CREDIT_BITS'(sq_credit);
  end

  assign idle = !active && !feed_busy;

endmodule
