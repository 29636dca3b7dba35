// Writer and dispatcher unit testbench

`timescale 1ns/1ps

module rfmt_front_tb #(
  parameter int NUM_LANES = 3
);
  import rfmt_pkg::*;

  // Cycles a 12-column numeric row needs with this many lanes
  localparam int ROW_CYCLES = (NUM_LANES < 3) ? 12 / NUM_LANES : 4;

  // Fault kinds of a generated batch
  localparam int FAULT_NONE   = 0;
  localparam int FAULT_HEADER = 1;
  localparam int FAULT_SHORT  = 2;
  localparam int FAULT_LONG   = 3;
  localparam int FAULT_HEAP   = 4;
  localparam int FAULT_LONE   = 5;

  // Column type choices
  localparam int MIX_RANDOM = -1;
  localparam int MIX_CYCLE  = 5;
  localparam int MIX_SLOTS  = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Units under test

  logic [255:0]           col_tdata;
  logic                   col_tvalid;
  logic                   col_tlast;
  logic                   col_tready;
  logic                   cfg_valid;
  logic                   cfg_enable;
  logic                   cfg_crlf;
  logic [7:0]             cfg_delim;
  logic [2:0]             writer_bank_we;
  logic [3*8-1:0]         writer_bank_waddr;
  logic [3*64-1:0]        writer_bank_wdata;
  logic                   fill_set;
  logic                   null_we;
  logic [5:0]             null_waddr;
  logic [63:0]            null_wdata;
  logic [63:0]            null_wmask;
  logic                   writer_null_re;
  logic [5:0]             writer_null_raddr;
  logic                   null_rd_free;
  logic [63:0]            null_rdata;
  logic                   heap_we;
  logic [6:0]             heap_waddr;
  logic [127:0]           heap_wdata;
  logic                   batch_valid;
  logic                   batch_ready;
  logic                   batch_set;
  logic [6:0]             batch_rows;
  logic [4:0]             batch_cols;
  logic [24*3-1:0]        batch_types;
  logic [24*4-1:0]        batch_scales;
  logic                   batch_crlf;
  logic [7:0]             batch_delim;
  logic [1:0]             disp_set_done;
  logic [1:0]             str_set_done;
  logic                   ev_batch_ok;
  logic [6:0]             ev_batch_rows;
  logic                   ev_batch_drop;
  logic [2:0]             ev_drop_cause;
  logic                   writer_idle;

  logic                   read_set;
  logic [2:0]             dispatch_bank_re;
  logic [3*8-1:0]         dispatch_bank_raddr;
  logic [3*64-1:0]        dispatch_bank_rdata;
  logic                   dispatch_null_re;
  logic [5:0]             dispatch_null_raddr;
  logic [NUM_LANES-1:0]   lane_valid;
  logic [NUM_LANES*3-1:0] lane_type;
  logic [NUM_LANES*4-1:0] lane_scale;
  logic [NUM_LANES-1:0]   lane_null;
  logic [NUM_LANES*32-1:0] lane_value;
  logic [NUM_LANES-1:0]   lane_credit;
  logic                   sq_valid;
  logic [10:0]            sq_offset;
  logic [10:0]            sq_len;
  logic                   sq_null;
  logic                   sq_set;
  logic                   sq_eob;
  logic                   sq_credit;
  logic [2:0]             seq_push;
  logic [3*3-1:0]         seq_lane;
  logic [2:0]             seq_eor;
  logic [2:0]             seq_eob;
  logic                   seq_crlf;
  logic [7:0]             seq_delim;
  logic                   seq_ready;
  logic                   dispatch_idle;

  rfmt_writer u_writer (
    .clk           (clk),
    .rst           (rst),
    .test_en       (1'b0),
    .col_tdata     (col_tdata),
    .col_tvalid    (col_tvalid),
    .col_tlast     (col_tlast),
    .col_tready    (col_tready),
    .cfg_valid     (cfg_valid),
    .cfg_enable    (cfg_enable),
    .cfg_crlf      (cfg_crlf),
    .cfg_delim     (cfg_delim),
    .bank_we       (writer_bank_we),
    .bank_waddr    (writer_bank_waddr),
    .bank_wdata    (writer_bank_wdata),
    .fill_set      (fill_set),
    .null_we       (null_we),
    .null_waddr    (null_waddr),
    .null_wdata    (null_wdata),
    .null_wmask    (null_wmask),
    .null_re       (writer_null_re),
    .null_raddr    (writer_null_raddr),
    .null_rdata    (null_rdata),
    .null_rd_free  (null_rd_free),
    .heap_we       (heap_we),
    .heap_waddr    (heap_waddr),
    .heap_wdata    (heap_wdata),
    .batch_valid   (batch_valid),
    .batch_ready   (batch_ready),
    .batch_set     (batch_set),
    .batch_rows    (batch_rows),
    .batch_cols    (batch_cols),
    .batch_types   (batch_types),
    .batch_scales  (batch_scales),
    .batch_crlf    (batch_crlf),
    .batch_delim   (batch_delim),
    .disp_set_done (disp_set_done),
    .str_set_done  (str_set_done),
    .ev_batch_ok   (ev_batch_ok),
    .ev_batch_rows (ev_batch_rows),
    .ev_batch_drop (ev_batch_drop),
    .ev_drop_cause (ev_drop_cause),
    .idle          (writer_idle)
  );

  rfmt_dispatch #(
    .NUM_LANES (NUM_LANES)
  ) u_dispatch (
    .clk           (clk),
    .rst           (rst),
    .test_en       (1'b0),
    .batch_valid   (batch_valid),
    .batch_ready   (batch_ready),
    .batch_set     (batch_set),
    .batch_rows    (batch_rows),
    .batch_cols    (batch_cols),
    .batch_types   (batch_types),
    .batch_scales  (batch_scales),
    .batch_crlf    (batch_crlf),
    .batch_delim   (batch_delim),
    .read_set      (read_set),
    .bank_re       (dispatch_bank_re),
    .bank_raddr    (dispatch_bank_raddr),
    .bank_rdata    (dispatch_bank_rdata),
    .null_re       (dispatch_null_re),
    .null_raddr    (dispatch_null_raddr),
    .null_rdata    (null_rdata),
    .lane_valid    (lane_valid),
    .lane_type     (lane_type),
    .lane_scale    (lane_scale),
    .lane_null     (lane_null),
    .lane_value    (lane_value),
    .lane_credit   (lane_credit),
    .sq_valid      (sq_valid),
    .sq_offset     (sq_offset),
    .sq_len        (sq_len),
    .sq_null       (sq_null),
    .sq_set        (sq_set),
    .sq_eob        (sq_eob),
    .sq_credit     (sq_credit),
    .seq_push      (seq_push),
    .seq_lane      (seq_lane),
    .seq_eor       (seq_eor),
    .seq_eob       (seq_eob),
    .seq_crlf      (seq_crlf),
    .seq_delim     (seq_delim),
    .seq_ready     (seq_ready),
    .disp_set_done (disp_set_done),
    .idle          (dispatch_idle)
  );

  // ---------------------------------------------------------------------------
  // Staging memories, steered as in the block top

  logic [2:0]      bank_ce [2];
  logic [2:0]      bank_we [2];
  logic [7:0]      bank_addr [2][3];
  logic [63:0]     bank_rdata [2][3];
  logic            rdata_set_q;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 3; i++) begin
        bank_we[s][i]   = (fill_set == 1'(s)) && writer_bank_we[i];
        bank_ce[s][i]   = bank_we[s][i] || ((read_set == 1'(s)) && dispatch_bank_re[i]);
        bank_addr[s][i] = bank_we[s][i] ? writer_bank_waddr[8*i +: 8] :
                                          dispatch_bank_raddr[8*i +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    rdata_set_q <= read_set;
  end

  for (genvar i = 0; i < 3; i++) begin : g_bank
    assign dispatch_bank_rdata[64*i +: 64] = bank_rdata[rdata_set_q][i];

    rfmt_bank_ram u_bank_a (
      .clk   (clk),
      .ce    (bank_ce[0][i]),
      .we    (bank_we[0][i]),
      .addr  (bank_addr[0][i]),
      .wdata (writer_bank_wdata[64*i +: 64]),
      .rdata (bank_rdata[0][i])
    );

    rfmt_bank_ram u_bank_b (
      .clk   (clk),
      .ce    (bank_ce[1][i]),
      .we    (bank_we[1][i]),
      .addr  (bank_addr[1][i]),
      .wdata (writer_bank_wdata[64*i +: 64]),
      .rdata (bank_rdata[1][i])
    );
  end

  logic       null_re;
  logic [5:0] null_raddr;

  assign null_rd_free = ~dispatch_null_re;
  assign null_re      = dispatch_null_re | writer_null_re;
  assign null_raddr   = dispatch_null_re ? dispatch_null_raddr : writer_null_raddr;

  rfmt_null_ram u_null_ram (
    .clk   (clk),
    .re    (null_re),
    .raddr (null_raddr),
    .rdata (null_rdata),
    .we    (null_we),
    .waddr (null_waddr),
    .wdata (null_wdata),
    .wmask (null_wmask)
  );

  // The string lane is not in this bench, so the heap read ports stay idle
  logic [63:0] heap_rdata_low;
  logic [63:0] heap_rdata_high;

  rfmt_heap_ram u_heap0 (
    .clk   (clk),
    .re    (1'b0),
    .raddr (7'd0),
    .rdata (heap_rdata_low),
    .we    (heap_we),
    .waddr (heap_waddr),
    .wdata (heap_wdata[63:0]),
    .wmask ({64{1'b1}})
  );

  rfmt_heap_ram u_heap1 (
    .clk   (clk),
    .re    (1'b0),
    .raddr (7'd0),
    .rdata (heap_rdata_high),
    .we    (heap_we),
    .waddr (heap_waddr),
    .wdata (heap_wdata[127:64]),
    .wmask ({64{1'b1}})
  );

  // ---------------------------------------------------------------------------
  // Expectations, built as batches are generated

  // Beat {crlf, delim, last, data}, whose configuration is applied with a header
  logic [265:0] beat_queue [$];
  logic         beat_is_header [$];

  // Sequence entry: {lane, eor, eob, crlf, delim}
  logic [13:0]  seq_expect [$];
  // Lane input: {type, scale, null, value}, one queue a lane
  logic [39:0]  lane0_expect [$];
  logic [39:0]  lane1_expect [$];
  logic [39:0]  lane2_expect [$];
  // String queue entry: {eob, ordinal, null, offset, len}
  logic [35:0]  sq_expect [$];
  // Event: {drop, rows or cause}
  logic [7:0]   event_expect [$];
  // Heap image of each good batch, by ordinal
  logic [7:0]   heap_expect [int][$];

  int           good_batches;
  int           all_batches;
  logic         handshake_set [$];
  int           errors;
  int           seq_checked;
  int           lane_checked;
  int           sq_checked;
  longint       cycle;

  function automatic void fail(input string what);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, what);
    if (errors > 10)
      $finish;
  endfunction

  function automatic void push_lane(input int k, input logic [39:0] field);
    case (k)
      0:       lane0_expect.push_back(field);
      1:       lane1_expect.push_back(field);
      default: lane2_expect.push_back(field);
    endcase
  endfunction

  function automatic int lane_left(input int k);
    case (k)
      0:       return lane0_expect.size();
      1:       return lane1_expect.size();
      default: return lane2_expect.size();
    endcase
  endfunction

  function automatic logic [39:0] pop_lane(input int k);
    case (k)
      0:       return lane0_expect.pop_front();
      1:       return lane1_expect.pop_front();
      default: return lane2_expect.pop_front();
    endcase
  endfunction

  function automatic int ceil_div(input int a, input int b);
    return (a + b - 1) / b;
  endfunction

  // Group length of the column run that starts at column c
  function automatic int group_len(input int c, input int cols, input logic [2:0] types [24]);
    int strings;
    int numerics;
    int len;
    logic s;

    strings  = (types[c] == TYPE_STRING) ? 1 : 0;
    numerics = 1 - strings;
    len      = 1;
    for (int o = 1; o < 3; o++) begin
      if (c + o >= cols)
        break;
      s = (types[c + o] == TYPE_STRING);
      if (strings + int'(s) > 1 || numerics + int'(!s) > NUM_LANES)
        break;
      strings  += int'(s);
      numerics += int'(!s);
      len++;
    end
    return len;
  endfunction

  // Build one batch, its beats and, for a good batch, everything it must produce
  task automatic make_batch(input int rows, input int cols, input int mix, input int heap_len,
                            input int null_pct, input int fault, input logic crlf,
                            input logic [7:0] delim);
    logic [2:0]   types [24];
    logic [3:0]   scales [24];
    logic [31:0]  value [64][24];
    logic         is_null [64][24];
    logic [7:0]   heap [1024];
    logic [255:0] beats [$];
    logic [255:0] head;
    logic [63:0]  bitmap;
    int           bands;
    int           len;
    int           offset;
    int           n;
    int           lane;
    int           cause;
    logic         last_row;
    logic         eor;

    bands = ceil_div(rows, 8);
    cause = 0;

    // Types, scales and values
    for (int c = 0; c < 24; c++) begin
      if (mix == MIX_RANDOM)
        types[c] = 3'($urandom_range(4));
      else if (mix == MIX_CYCLE)
        types[c] = 3'(c % 5);
      else
        types[c] = 3'(mix);
      scales[c] = (types[c] == TYPE_DECIMAL) ? 4'($urandom_range(9)) : 4'($urandom_range(15));
    end

    for (int i = 0; i < 1024; i++)
      heap[i] = 8'($urandom);

    for (int r = 0; r < 64; r++) begin
      for (int c = 0; c < 24; c++) begin
        is_null[r][c] = ($urandom_range(99) < null_pct);
        value[r][c]   = $urandom;
        if (types[c] == TYPE_STRING && r < rows && !is_null[r][c]) begin
          len           = $urandom_range((heap_len < 40) ? heap_len : 40);
          offset        = $urandom_range(heap_len - len);
          value[r][c]   = {16'(len), 16'(offset)};
        end
      end
    end

    // Put one out-of-bounds string in a row that counts
    if (fault == FAULT_HEAP) begin
      n = $urandom_range(rows - 1);
      for (int c = 0; c < cols; c++) begin
        if (types[c] == TYPE_STRING) begin
          is_null[n][c] = 1'b0;
          value[n][c]   = {16'($urandom_range(40) + 1), 16'(heap_len)};
          break;
        end
      end
    end

    // Header beat, with noise in the bits that are ignored
    head = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    head[6:0]   = 7'(rows);
    head[12:8]  = 5'(cols);
    head[26:16] = 11'(heap_len);
    for (int c = 0; c < 24; c++) begin
      head[64 + 8*c +: 3] = (c < cols) ? types[c] : 3'($urandom_range(7));
      head[68 + 8*c +: 4] = scales[c];
    end

    if (fault == FAULT_HEADER) begin
      case ($urandom_range(6))
        0: head[6:0] = 7'd0;
        1: head[6:0] = 7'(65 + $urandom_range(62));
        2: head[12:8] = 5'd0;
        3: head[12:8] = 5'(25 + $urandom_range(6));
        4: head[26:16] = 11'(1025 + $urandom_range(1000));
        5: head[64 + 8*$urandom_range(cols - 1) +: 3] = 3'(5 + $urandom_range(2));
        default: begin
          n = $urandom_range(cols - 1);
          head[64 + 8*n +: 3] = TYPE_DECIMAL;
          head[68 + 8*n +: 4] = 4'(10 + $urandom_range(5));
        end
      endcase
    end
    beats.push_back(head);

    // Null bitmaps, four columns a beat
    for (int k = 0; k < ceil_div(cols, 4); k++) begin
      head = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      for (int j = 0; j < 4; j++) begin
        bitmap = {$urandom, $urandom};
        if (4*k + j < cols)
          for (int r = 0; r < rows; r++)
            bitmap[r] = is_null[r][4*k + j];
        head[64*j +: 64] = bitmap;
      end
      beats.push_back(head);
    end

    // Values, column by column, eight rows a beat
    for (int c = 0; c < cols; c++) begin
      for (int b = 0; b < bands; b++) begin
        for (int i = 0; i < 8; i++)
          head[32*i +: 32] = value[8*b + i][c];
        beats.push_back(head);
      end
    end

    // Heap, 32 bytes a beat
    for (int h = 0; h < ceil_div(heap_len, 32); h++) begin
      for (int i = 0; i < 32; i++)
        head[8*i +: 8] = heap[32*h + i];
      beats.push_back(head);
    end

    // Apply the framing faults
    if (fault == FAULT_SHORT) begin
      n = $urandom_range(beats.size() - 1, 1);
      while (beats.size() > n)
        void'(beats.pop_back());
    end
    if (fault == FAULT_LONE) begin
      while (beats.size() > 1)
        void'(beats.pop_back());
    end

    for (int i = 0; i < beats.size(); i++) begin
      beat_queue.push_back({crlf, delim, (i == beats.size() - 1) && fault != FAULT_LONG, beats[i]});
      beat_is_header.push_back(i == 0);
    end
    if (fault == FAULT_LONG) begin
      n = $urandom_range(3, 1);
      for (int i = 0; i < n; i++) begin
        head = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        beat_queue.push_back({crlf, delim, i == n - 1, head});
        beat_is_header.push_back(1'b0);
      end
    end

    all_batches++;
    case (fault)
      FAULT_HEADER: cause = 1;
      FAULT_SHORT:  cause = 2;
      FAULT_LONE:   cause = 2;
      FAULT_LONG:   cause = 3;
      FAULT_HEAP:   cause = 4;
      default:      cause = 0;
    endcase

    if (cause != 0) begin
      event_expect.push_back({1'b1, 7'(cause)});
      return;
    end

    // Expected fields, in the order the dispatcher issues them
    for (int r = 0; r < rows; r++) begin
      last_row = (r == rows - 1);
      for (int c = 0; c < cols; c += len) begin
        len  = group_len(c, cols, types);
        lane = 0;
        for (int o = 0; o < len; o++) begin
          eor = (c + o == cols - 1);
          if (types[c + o] == TYPE_STRING) begin
            seq_expect.push_back({LANE_STRING, eor, eor && last_row, crlf, delim});
            sq_expect.push_back({1'b0, 12'(good_batches), is_null[r][c + o],
                                 value[r][c + o][10:0], value[r][c + o][26:16]});
          end else begin
            seq_expect.push_back({3'(lane), eor, eor && last_row, crlf, delim});
            push_lane(lane, {types[c + o], scales[c + o], is_null[r][c + o], value[r][c + o]});
            lane++;
          end
        end
      end
    end
    sq_expect.push_back({1'b1, 12'(good_batches), 23'd0});
    event_expect.push_back({1'b0, 7'(rows)});
    for (int i = 0; i < heap_len; i++)
      heap_expect[good_batches].push_back(heap[i]);
    good_batches++;
  endtask

  // Batch plans: {rows, cols, mix, heap_len, null_pct, fault, crlf, delim}
  logic [255:0] plan [$];

  function automatic void add_batch(input int rows, input int cols, input int mix,
                                    input int heap_len, input int null_pct, input int fault,
                                    input logic crlf, input logic [7:0] delim);
    plan.push_back({32'(rows), 32'(cols), 32'(mix), 32'(heap_len), 32'(null_pct), 32'(fault),
                    32'(crlf), 32'(delim)});
  endfunction

  // Turn plans into beats from one place, which keeps the compiled model small
  initial begin
    logic [255:0] entry;

    forever begin
      @(posedge clk);
      while (plan.size() > 0) begin
        entry = plan.pop_front();
        if (int'(entry[191:160]) == MIX_SLOTS)
          make_null_slot_batch();
        else
          make_batch(int'(entry[255:224]), int'(entry[223:192]), int'(entry[191:160]),
                     int'(entry[159:128]), int'(entry[127:96]), int'(entry[95:64]),
                     entry[32], entry[7:0]);
      end
    end
  end

  // A batch whose null string slots hold 0xFFFF offsets and lengths beyond the heap
  task automatic make_null_slot_batch();
    logic [255:0] beat;
    logic [7:0]   heap [100];
    logic [31:0]  value [13][3];
    logic         is_null [13][3];
    logic         last_row;

    for (int i = 0; i < 100; i++)
      heap[i] = 8'($urandom);
    for (int r = 0; r < 13; r++) begin
      for (int c = 0; c < 3; c++) begin
        is_null[r][c] = (c != 1) && (r % 3 == 0);
        value[r][c]   = is_null[r][c] ? 32'hFFFF_FFFF : {16'(r), 16'(5 * r)};
      end
    end

    // Header: 13 rows, string, INT32, string, 100 heap bytes
    beat = '0;
    beat[6:0]   = 7'd13;
    beat[12:8]  = 5'd3;
    beat[26:16] = 11'd100;
    beat[64 +: 8] = {4'd0, 1'b0, TYPE_STRING};
    beat[72 +: 8] = {4'd0, 1'b0, TYPE_INT32};
    beat[80 +: 8] = {4'd0, 1'b0, TYPE_STRING};
    beat_queue.push_back({1'b0, 8'h2C, 1'b0, beat});
    beat_is_header.push_back(1'b1);

    beat = '0;
    for (int c = 0; c < 3; c++)
      for (int r = 0; r < 13; r++)
        beat[64*c + r] = is_null[r][c];
    beat_queue.push_back({1'b0, 8'h2C, 1'b0, beat});
    beat_is_header.push_back(1'b0);

    // Padding rows 13 to 15 also hold out-of-bounds strings
    for (int c = 0; c < 3; c++) begin
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < 8; i++)
          beat[32*i +: 32] = (8*b + i < 13) ? value[8*b + i][c] : 32'hFFFF_FFFF;
        beat_queue.push_back({1'b0, 8'h2C, 1'b0, beat});
        beat_is_header.push_back(1'b0);
      end
    end

    for (int h = 0; h < 4; h++) begin
      for (int i = 0; i < 32; i++)
        beat[8*i +: 8] = (32*h + i < 100) ? heap[32*h + i] : 8'hEE;
      beat_queue.push_back({1'b0, 8'h2C, h == 3, beat});
      beat_is_header.push_back(1'b0);
    end

    all_batches++;
    for (int r = 0; r < 13; r++) begin
      last_row = (r == 12);
      seq_expect.push_back({LANE_STRING, 1'b0, 1'b0, 1'b0, 8'h2C});
      sq_expect.push_back({1'b0, 12'(good_batches), is_null[r][0], value[r][0][10:0],
                           value[r][0][26:16]});
      seq_expect.push_back({3'd0, 1'b0, 1'b0, 1'b0, 8'h2C});
      push_lane(0, {TYPE_INT32, 4'd0, is_null[r][1], value[r][1]});
      seq_expect.push_back({LANE_STRING, 1'b1, last_row, 1'b0, 8'h2C});
      sq_expect.push_back({1'b0, 12'(good_batches), is_null[r][2], value[r][2][10:0],
                           value[r][2][26:16]});
    end
    sq_expect.push_back({1'b1, 12'(good_batches), 23'd0});
    event_expect.push_back({1'b0, 7'd13});
    for (int i = 0; i < 100; i++)
      heap_expect[good_batches].push_back(heap[i]);
    good_batches++;
  endtask

  // ---------------------------------------------------------------------------
  // Column stream driver

  int     gap_pct;
  int     beats_sent;
  logic   hold_stream;
  longint header_taken [$];
  longint last_taken [$];

  always @(posedge clk) begin
    if (rst) begin
      col_tvalid <= 1'b0;
      col_tlast  <= 1'b0;
      col_tdata  <= '0;
      cfg_crlf   <= 1'b0;
      cfg_delim  <= 8'h2C;
    end else begin
      if (col_tvalid && col_tready) begin
        if (beat_is_header[0])
          header_taken.push_back(cycle);
        if (col_tlast)
          last_taken.push_back(cycle);
        void'(beat_queue.pop_front());
        void'(beat_is_header.pop_front());
        beats_sent++;
      end
      if (col_tvalid && !col_tready) begin
        // Hold the beat until it is taken
      end else if (beat_queue.size() > 0 && !hold_stream && $urandom_range(99) >= gap_pct) begin
        col_tvalid <= 1'b1;
        col_tdata  <= beat_queue[0][255:0];
        col_tlast  <= beat_queue[0][256];
        if (beat_is_header[0]) begin
          cfg_delim <= beat_queue[0][264:257];
          cfg_crlf  <= beat_queue[0][265];
        end
      end else begin
        col_tvalid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane FIFOs, string queue and sequence FIFO stand-ins

  int          credit_delay_min;
  int          credit_delay_max;
  int          sq_drain_pct;
  int          seq_ready_pct;
  longint      credit_due [NUM_LANES][64];
  int          credit_head [NUM_LANES];
  int          lane_held [NUM_LANES];
  logic [35:0] sq_held [$];
  longint      release_due [$];
  logic        release_set [$];
  logic        released;

  always @(posedge clk) begin
    cycle++;
    lane_credit  <= '0;
    sq_credit    <= 1'b0;
    str_set_done <= 2'b00;
    seq_ready    <= ($urandom_range(99) < seq_ready_pct);

    if (!rst) begin
      // Return lane credits after a delay
      for (int k = 0; k < NUM_LANES; k++) begin
        // Keep the due times of each lane in a ring, oldest at the head
        if (lane_valid[k]) begin
          lane_held[k]++;
          if (lane_held[k] > FIELD_FIFO_DEPTH)
            fail($sformatf("lane %0d holds %0d fields", k, lane_held[k]));
          credit_due[k][(credit_head[k] + lane_held[k] - 1) % 64] =
            cycle + longint'($urandom_range(credit_delay_max, credit_delay_min));
        end
        if (lane_held[k] > 0 && credit_due[k][credit_head[k]] <= cycle) begin
          credit_head[k] = (credit_head[k] + 1) % 64;
          lane_credit[k] <= 1'b1;
          lane_held[k]--;
        end
      end

      // Drain the string queue
      if (sq_valid) begin
        sq_held.push_back({sq_eob, 12'd0, sq_null, sq_offset, sq_len});
        if (sq_held.size() > STR_QUEUE_DEPTH)
          fail($sformatf("string queue holds %0d entries", sq_held.size()));
        if (sq_eob) begin
          release_due.push_back(cycle + longint'($urandom_range(40)));
          release_set.push_back(sq_set);
        end
      end
      if (sq_held.size() > 0 && $urandom_range(99) < sq_drain_pct) begin
        void'(sq_held.pop_front());
        sq_credit <= 1'b1;
      end
      if (release_due.size() > 0 && release_due[0] <= cycle) begin
        void'(release_due.pop_front());
        released = release_set.pop_front();
        str_set_done[released] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output checks

  longint first_push [int];
  longint last_push [int];
  int     good_batches_issued;

  always @(posedge clk) begin
    logic [13:0] seq_got;
    logic [39:0] lane_got;
    logic [39:0] lane_want;
    logic [35:0] sq_want;
    int          sq_ordinal;

    if (!rst) begin
      // Sequence entries
      if (seq_push != 3'b000 && !seq_ready)
        fail("sequence push while seq_ready is low");
      if (seq_push != 3'b000 && seq_push != 3'b001 && seq_push != 3'b011 && seq_push != 3'b111)
        fail($sformatf("sequence push %b is not contiguous", seq_push));
      for (int o = 0; o < 3; o++) begin
        if (seq_push[o]) begin
          seq_got = {seq_lane[3*o +: 3], seq_eor[o], seq_eob[o], seq_crlf, seq_delim};
          if (seq_expect.size() == 0)
            fail("unexpected sequence entry");
          else if (seq_got != seq_expect[0])
            fail($sformatf("sequence entry %h, want %h", seq_got, seq_expect[0]));
          if (seq_expect.size() > 0)
            void'(seq_expect.pop_front());
          seq_checked++;
          if (!first_push.exists(good_batches_issued))
            first_push[good_batches_issued] = cycle;
          last_push[good_batches_issued] = cycle;
          if (seq_eob[o])
            good_batches_issued++;
        end
      end

      // Lane inputs, the value of a null field is free
      for (int k = 0; k < NUM_LANES; k++) begin
        if (lane_valid[k]) begin
          lane_got = {lane_type[3*k +: 3], lane_scale[4*k +: 4], lane_null[k],
                      lane_value[32*k +: 32]};
          if (lane_left(k) == 0) begin
            fail($sformatf("unexpected field on lane %0d", k));
          end else begin
            lane_want = pop_lane(k);
            if (lane_want[32])
              lane_got[31:0] = lane_want[31:0];
            if (lane_got != lane_want)
              fail($sformatf("lane %0d field %h, want %h", k, lane_got, lane_want));
            lane_checked++;
          end
        end
      end

      // String queue entries and end-of-batch markers
      if (sq_valid) begin
        if (sq_expect.size() == 0) begin
          fail("unexpected string queue entry");
        end else begin
          sq_want    = sq_expect.pop_front();
          sq_checked++;
          sq_ordinal = int'(sq_want[34:23]);
          if (sq_eob != sq_want[35])
            fail($sformatf("string queue eob %b, want %b", sq_eob, sq_want[35]));
          else if (sq_ordinal >= handshake_set.size())
            fail("string queue entry before its batch was handed over");
          else if (sq_set != handshake_set[sq_ordinal])
            fail($sformatf("string queue set %b for batch %0d", sq_set, sq_ordinal));
          else if (!sq_eob && sq_null != sq_want[22])
            fail($sformatf("string null %b, want %b", sq_null, sq_want[22]));
          else if (!sq_eob && !sq_null && {sq_offset, sq_len} != sq_want[21:0])
            fail($sformatf("string %h, want %h", {sq_offset, sq_len}, sq_want[21:0]));
          if (sq_eob) begin
            check_heap(sq_ordinal, sq_set);
            $display("  cycle %0d: batch %0d read out of set %0d", cycle, sq_ordinal, sq_set);
          end
        end
      end

      // Batch events
      if (ev_batch_ok || ev_batch_drop) begin
        if (event_expect.size() == 0) begin
          fail("unexpected batch event");
        end else if (ev_batch_ok && event_expect[0] != {1'b0, ev_batch_rows}) begin
          fail($sformatf("batch accepted with %0d rows, want event %h", ev_batch_rows,
                         event_expect[0]));
        end else if (ev_batch_drop && event_expect[0] != {1'b1, 4'd0, ev_drop_cause}) begin
          fail($sformatf("batch dropped with cause %0d, want event %h", ev_drop_cause,
                         event_expect[0]));
        end else begin
          if (ev_batch_ok)
            $display("  cycle %0d: batch of %0d rows committed", cycle, ev_batch_rows);
          else
            $display("  cycle %0d: batch dropped, cause %0d", cycle, ev_drop_cause);
        end
        if (event_expect.size() > 0)
          void'(event_expect.pop_front());
      end

      if (batch_valid && batch_ready)
        handshake_set.push_back(batch_set);

      // Port sharing rules
      for (int i = 0; i < 3; i++)
        if (writer_bank_we[i] && dispatch_bank_re[i] && fill_set == read_set)
          fail($sformatf("bank %0d of set %0d written and read in one cycle", i, fill_set));
      if (writer_null_re && !null_rd_free)
        fail("writer null read without a free port");
      if (col_tready && !cfg_enable && beat_queue.size() > 0 && beat_is_header[0] &&
          writer_idle)
        fail("col_tready high for a header while disabled");
      if (col_tready && writer_idle && (&u_writer.busy))
        fail("col_tready high between batches with both sets busy");
    end
  end

  // Compare the heap of a batch with what it was given
  task automatic check_heap(input int ordinal, input logic set);
    logic [63:0] word;
    logic [7:0]  got;

    for (int i = 0; i < heap_expect[ordinal].size(); i++) begin
      word = (i % 16 < 8) ? u_heap0.u_macro.mem[{set, 6'(i / 16)}] :
                            u_heap1.u_macro.mem[{set, 6'(i / 16)}];
      got  = word[8*(i % 8) +: 8];
      if (got !== heap_expect[ordinal][i]) begin
        fail($sformatf("batch %0d heap byte %0d is %h, want %h", ordinal, i, got,
                       heap_expect[ordinal][i]));
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence

  task automatic wait_drained(input int limit);
    int waited;

    waited = 0;
    while (plan.size() > 0 || beat_queue.size() > 0 || seq_expect.size() > 0 || sq_expect.size() > 0 ||
           event_expect.size() > 0 || !writer_idle || !dispatch_idle ||
           lane_left(0) > 0 || lane_left(1) > 0 || lane_left(2) > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("stuck: %0d beats, %0d sequence, %0d string, %0d events left",
                       beat_queue.size(), seq_expect.size(), sq_expect.size(),
                       event_expect.size()));
        $finish;
      end
    end
  endtask

  task automatic run_phase(input string name);
    $display("phase %s: started at cycle %0d", name, cycle);
    wait_drained(200000);
    $display("phase %s: done at cycle %0d", name, cycle);
  endtask

  int seed;
  int sent;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    cfg_valid        = 1'b0;
    cfg_enable       = 1'b1;
    hold_stream      = 1'b0;
    gap_pct          = 20;
    credit_delay_min = 1;
    credit_delay_max = 30;
    sq_drain_pct     = 40;
    seq_ready_pct    = 85;

    $display("front bench, seed %0d", seed);
    // Change bench inputs away from the active edge
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (20) @(negedge clk);
    if (col_tready)
      fail("col_tready high before the configuration arrived");
    cfg_valid = 1'b1;

    // Shapes and types
    add_batch(1, 1, TYPE_INT32, 0, 0, FAULT_NONE, 1'b0, 8'h2C);
    add_batch(8, 24, MIX_RANDOM, 600, 20, FAULT_NONE, 1'b1, 8'h3B);
    add_batch(64, 24, MIX_RANDOM, 1024, 10, FAULT_NONE, 1'b0, 8'h09);
    add_batch(64, 1, TYPE_STRING, 1000, 10, FAULT_NONE, 1'b0, 8'h2C);
    add_batch(1, 24, TYPE_STRING, 64, 30, FAULT_NONE, 1'b1, 8'h7C);
    add_batch(64, 24, MIX_CYCLE, 512, 25, FAULT_NONE, 1'b0, 8'h2C);
    add_batch(8, 12, TYPE_FP32, 0, 5, FAULT_NONE, 1'b0, 8'h2C);
    add_batch(1, 1, TYPE_STRING, 1, 0, FAULT_NONE, 1'b0, 8'h2C);
    run_phase("shapes");

    // Malformed batches, each followed by a good one
    add_batch(16, 5, MIX_CYCLE, 200, 10, FAULT_HEADER, 1'b0, 8'h2C);
    add_batch(8, 3, TYPE_DECIMAL, 0, 10, FAULT_NONE, 1'b0, 8'h2C);
    add_batch(16, 5, MIX_CYCLE, 200, 10, FAULT_SHORT, 1'b0, 8'h2C);
    add_batch(8, 3, TYPE_DATE, 0, 10, FAULT_NONE, 1'b0, 8'h2C);
    add_batch(16, 5, MIX_CYCLE, 200, 10, FAULT_LONG, 1'b0, 8'h2C);
    add_batch(16, 5, MIX_CYCLE, 200, 10, FAULT_HEAP, 1'b0, 8'h2C);
    add_batch(8, 5, MIX_CYCLE, 96, 10, FAULT_LONE, 1'b0, 8'h2C);
    add_batch(24, 7, MIX_RANDOM, 300, 10, FAULT_NONE, 1'b1, 8'h2C);
    add_batch(13, 3, MIX_SLOTS, 100, 0, FAULT_NONE, 1'b0, 8'h2C);
    for (int i = 0; i < 4; i++)
      add_batch(8 + 8*i, 5 + 4*i, MIX_CYCLE, 128, 10, 1 + i, 1'b0, 8'h2C);
    add_batch(32, 9, MIX_RANDOM, 100, 10, FAULT_NONE, 1'b0, 8'h2C);
    run_phase("malformed");

    // Random shapes under tight queues and a slow string lane
    sq_drain_pct  = 10;
    seq_ready_pct = 60;
    gap_pct       = 5;
    for (int i = 0; i < 12; i++) begin
      add_batch($urandom_range(64, 1), $urandom_range(24, 1), MIX_RANDOM,
                 $urandom_range(1024), $urandom_range(40), FAULT_NONE, 1'($urandom),
                 8'($urandom));
    end
    add_batch(56, 4, MIX_RANDOM, 64, 10, FAULT_NONE, 1'b0, 8'h2C);
    add_batch(32, 24, TYPE_INT32, 0, 10, FAULT_NONE, 1'b0, 8'h2C);
    run_phase("random");

    // Slow credit return, so that the lane credits run out
    credit_delay_min = 30;
    credit_delay_max = 90;
    seq_ready_pct    = 100;
    sq_drain_pct     = 50;
    gap_pct          = 0;
    add_batch(64, 24, TYPE_FP32, 0, 5, FAULT_NONE, 1'b0, 8'h2C);
    add_batch(32, 12, MIX_RANDOM, 256, 5, FAULT_NONE, 1'b0, 8'h2C);
    run_phase("credits");

    // Framing faults while a slow string lane keeps both sets busy
    credit_delay_min = 1;
    credit_delay_max = 20;
    sq_drain_pct     = 3;
    add_batch(16, 6, MIX_CYCLE, 300, 10, FAULT_NONE, 1'b0, 8'h2C);
    add_batch(16, 6, MIX_CYCLE, 300, 10, FAULT_NONE, 1'b0, 8'h2C);
    add_batch(8, 6, MIX_CYCLE, 300, 10, FAULT_SHORT, 1'b0, 8'h2C);
    add_batch(16, 6, MIX_CYCLE, 300, 10, FAULT_NONE, 1'b0, 8'h2C);
    add_batch(8, 6, MIX_CYCLE, 300, 10, FAULT_LONE, 1'b0, 8'h2C);
    add_batch(16, 6, MIX_CYCLE, 300, 10, FAULT_NONE, 1'b0, 8'h2C);
    add_batch(8, 6, MIX_CYCLE, 300, 10, FAULT_LONG, 1'b0, 8'h2C);
    add_batch(16, 6, MIX_CYCLE, 300, 10, FAULT_NONE, 1'b0, 8'h2C);
    add_batch(8, 6, MIX_CYCLE, 300, 10, FAULT_HEADER, 1'b0, 8'h2C);
    add_batch(16, 6, MIX_CYCLE, 300, 10, FAULT_NONE, 1'b0, 8'h2C);
    run_phase("busy");
    sq_drain_pct = 40;

    // A disabled block takes no header
    @(negedge clk);
    cfg_enable = 1'b0;
    repeat (4) @(posedge clk);
    sent = beats_sent;
    add_batch(16, 3, TYPE_INT32, 0, 0, FAULT_NONE, 1'b0, 8'h2C);
    @(posedge clk);
    repeat (50) @(posedge clk);
    if (beats_sent != sent)
      fail("header taken while the block was disabled");
    @(negedge clk);
    cfg_enable = 1'b1;
    run_phase("enable");

    // Sustained rate of 64-row, 12-column numeric batches
    measure_rate();

    $display("checked %0d sequence entries, %0d lane fields, %0d string queue entries",
             seq_checked, lane_checked, sq_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Measure the steady state with every queue fast and the stream always valid
  task automatic measure_rate();
    int     first;
    int     taken;
    int     rate_delay;
    longint fill;
    real    per_row;

    sq_drain_pct     = 100;
    seq_ready_pct    = 100;
    gap_pct          = 0;
    if (!$value$plusargs("rate_delay=%d", rate_delay))
      rate_delay = 10;
    credit_delay_min = rate_delay;
    credit_delay_max = rate_delay;
    first            = good_batches;
    hold_stream      = 1'b1;

    for (int i = 0; i < 8; i++)
      add_batch(64, 12, TYPE_INT32, 0, 0, FAULT_NONE, 1'b0, 8'h2C);
    repeat (2) @(posedge clk);
    taken       = header_taken.size();
    hold_stream = 1'b0;
    run_phase("rate");

    // Time the writer from each header to its last beat, leaving out the wait for a free set
    fill = 0;
    for (int i = 0; i < 8; i++)
      if (last_taken[taken + i] - header_taken[taken + i] + 1 > fill)
        fill = last_taken[taken + i] - header_taken[taken + i] + 1;

    per_row = real'(last_push[first + 6] - last_push[first + 1]) / (5.0 * 64.0);
    $display("rate: %0d lanes", NUM_LANES);
    $display("rate: dispatcher %0.3f cycles per row over five batches, credits back %0d cycles after each field",
             per_row, rate_delay);
    $display("rate: writer takes a batch of 100 beats in %0d cycles at most", fill);
    if (per_row > real'(ROW_CYCLES) + 0.01)
      fail($sformatf("a 12-column row takes %0.3f cycles", per_row));
    if (fill > 160)
      fail($sformatf("the writer takes %0d cycles for a batch", fill));
  endtask

  // Stop a hung run
  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
