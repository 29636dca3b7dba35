// Field packer unit testbench

module rfmt_packer_tb
  import rfmt_pkg::*;
#(
  parameter int NUM_LANES = 3
);

  localparam int LANE_LATENCY = 5;
  localparam int MAX_CYCLES   = 400000;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_DROPS  = 2;
  localparam int READY_STALLS = 3;

  // Field and batch descriptions
  class field_c;
    bit        is_string;
    bit [4:0]  len;
    bit [1:0]  special;
    bit [63:0] sym;
    byte       text[$];
    int        piece_size[$];
  endclass

  class batch_c;
    int     rows;
    int     cols;
    bit     crlf;
    byte    delim;
    field_c fields[$];
    byte    expected[$];
  endclass

  logic                    clk = 1'b0;
  logic                    rst = 1'b1;
  logic [NUM_LANES-1:0]    n_valid;
  logic [NUM_LANES*5-1:0]  n_len;
  logic [NUM_LANES*2-1:0]  n_special;
  logic [NUM_LANES*64-1:0] n_sym;
  logic [NUM_LANES-1:0]    n_credit;
  logic                    p_valid;
  logic [4:0]              p_len;
  logic [127:0]            p_bytes;
  logic                    p_last;
  logic                    p_credit;
  logic [2:0]              seq_push;
  logic [8:0]              seq_lane;
  logic [2:0]              seq_eor;
  logic [2:0]              seq_eob;
  logic                    seq_crlf;
  logic [7:0]              seq_delim;
  logic                    seq_ready;
  logic [255:0]            csv_tdata;
  logic [31:0]             csv_tkeep;
  logic                    csv_tvalid;
  logic                    csv_tlast;
  logic                    csv_tready;
  logic                    ev_word;
  logic                    idle;

  rfmt_packer #(
    .NUM_LANES (NUM_LANES)
  ) dut (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .n_valid    (n_valid),
    .n_len      (n_len),
    .n_special  (n_special),
    .n_sym      (n_sym),
    .n_credit   (n_credit),
    .p_valid    (p_valid),
    .p_len      (p_len),
    .p_bytes    (p_bytes),
    .p_last     (p_last),
    .p_credit   (p_credit),
    .seq_push   (seq_push),
    .seq_lane   (seq_lane),
    .seq_eor    (seq_eor),
    .seq_eob    (seq_eob),
    .seq_crlf   (seq_crlf),
    .seq_delim  (seq_delim),
    .seq_ready  (seq_ready),
    .csv_tdata  (csv_tdata),
    .csv_tkeep  (csv_tkeep),
    .csv_tvalid (csv_tvalid),
    .csv_tlast  (csv_tlast),
    .csv_tready (csv_tready),
    .ev_word    (ev_word),
    .idle       (idle)
  );

  always #5 clk = ~clk;

  // Test state
  int     cycle;
  int     errors;
  int     ready_mode;
  int     stall_left;
  int     issue_gap_pct;
  int     piece_gap_pct;
  batch_c issue_queue[$];
  batch_c check_queue[$];
  int     issue_field;
  int     check_byte;
  int     words_seen;
  int     words_counted;
  int     batches_done;

  int     lane_credits [NUM_LANES];
  int     piece_credits;
  field_c lane_field[$];
  int     lane_number[$];
  int     lane_due[$];
  field_c string_queue[$];
  int     string_due[$];
  int     piece_index;
  int     piece_offset;

  bit           hold_valid;
  logic [255:0] hold_data;
  logic [31:0]  hold_keep;
  logic         hold_last;

  int     measure_on;
  int     measure_fields[$];
  int     measure_splits;

  int     cover_split;
  int     cover_exact;
  int     cover_stay;
  int     cover_skid_full;
  int     cover_stalled;
  int     cover_empty_piece;
  int     cover_delim_full;

  // Map a record symbol to ASCII
  function automatic byte symbol_char(bit [3:0] symbol);
    case (symbol)
      4'hA:    return 8'h2D;
      4'hB:    return 8'h2E;
      4'hC:    return 8'h65;
      4'hD:    return 8'h2B;
      default: return 8'h30 + 8'(symbol);
    endcase
  endfunction

  // Build a numeric field from characters given as symbols
  function automatic field_c numeric_symbols(int symbols[$]);
    field_c f = new();
    f.is_string = 1'b0;
    f.len       = 5'(symbols.size());
    f.special   = SPECIAL_NONE;
    f.sym       = '0;
    foreach (symbols[i]) begin
      f.sym[i*4 +: 4] = 4'(symbols[i]);
      f.text.push_back(symbol_char(4'(symbols[i])));
    end
    return f;
  endfunction

  // Build a numeric field from a decimal string
  function automatic field_c numeric_text(string s);
    int symbols[$];
    for (int i = 0; i < s.len(); i++)
      if (s[i] == "-")
        symbols.push_back(10);
      else if (s[i] == ".")
        symbols.push_back(11);
      else if (s[i] == "e")
        symbols.push_back(12);
      else if (s[i] == "+")
        symbols.push_back(13);
      else
        symbols.push_back(int'(s[i]) - 48);
    return numeric_symbols(symbols);
  endfunction

  // Build a random numeric field
  function automatic field_c numeric_random(int max_len);
    field_c f;
    int     symbols[$];
    int     len;
    if ($urandom_range(99) < 6) begin
      f = new();
      f.is_string = 1'b0;
      f.special   = ($urandom_range(1) == 0) ? SPECIAL_INF : SPECIAL_NAN;
      f.sym       = '0;
      if ($urandom_range(1) == 1) begin
        f.sym[3:0] = SYM_MINUS;
        f.text.push_back(8'h2D);
      end
      if (f.special == SPECIAL_INF) begin
        f.text.push_back(8'h69);
        f.text.push_back(8'h6E);
        f.text.push_back(8'h66);
      end else begin
        f.text.push_back(8'h6E);
        f.text.push_back(8'h61);
        f.text.push_back(8'h6E);
      end
      f.len = 5'(f.text.size());
      return f;
    end
    len = $urandom_range(max_len);
    for (int i = 0; i < len; i++)
      symbols.push_back($urandom_range(13));
    return numeric_symbols(symbols);
  endfunction

  // Split a string field into pieces of 0 to 16 bytes
  function automatic void split_pieces(field_c f, int max_piece);
    int left;
    int size;
    left = f.text.size();
    f.piece_size.delete();
    while (1) begin
      if (left <= max_piece && $urandom_range(3) != 0) begin
        f.piece_size.push_back(left);
        break;
      end
      size = $urandom_range((left < max_piece) ? left : max_piece);
      f.piece_size.push_back(size);
      left -= size;
    end
  endfunction

  // Build a quoted string field
  function automatic field_c string_field(byte content[$], bit is_null);
    field_c f = new();
    f.is_string = 1'b1;
    if (!is_null) begin
      f.text.push_back(8'h22);
      foreach (content[i]) begin
        f.text.push_back(content[i]);
        if (content[i] == 8'h22)
          f.text.push_back(8'h22);
      end
      f.text.push_back(8'h22);
    end
    split_pieces(f, 16);
    return f;
  endfunction

  // Build a random string field
  function automatic field_c string_random(int max_len);
    byte content[$];
    int  len;
    len = $urandom_range(max_len);
    for (int i = 0; i < len; i++)
      content.push_back(byte'($urandom_range(255)));
    return string_field(content, $urandom_range(9) == 0);
  endfunction

  // Fill in the expected text of a batch
  function automatic void finish_batch(batch_c b);
    b.expected.delete();
    for (int r = 0; r < b.rows; r++)
      for (int c = 0; c < b.cols; c++) begin
        field_c f;
        f = b.fields[r*b.cols + c];
        foreach (f.text[i])
          b.expected.push_back(f.text[i]);
        if (c != b.cols - 1) begin
          b.expected.push_back(b.delim);
        end else begin
          if (b.crlf)
            b.expected.push_back(8'h0D);
          b.expected.push_back(8'h0A);
        end
      end
  endfunction

  // Build a random batch
  function automatic batch_c batch_random(int max_rows, int max_cols);
    batch_c b = new();
    bit     column_string[$];
    b.rows  = 1 + $urandom_range(max_rows - 1);
    b.cols  = 1 + $urandom_range(max_cols - 1);
    b.crlf  = ($urandom_range(3) == 0);
    b.delim = ($urandom_range(3) == 0) ? byte'($urandom_range(255)) : 8'h2C;
    for (int c = 0; c < b.cols; c++)
      column_string.push_back($urandom_range(3) == 0);
    for (int r = 0; r < b.rows; r++)
      for (int c = 0; c < b.cols; c++)
        b.fields.push_back(column_string[c] ? string_random(40) : numeric_random(15));
    finish_batch(b);
    return b;
  endfunction

  // Queue a batch for issue and checking
  task automatic queue_batch(batch_c b);
    issue_queue.push_back(b);
    check_queue.push_back(b);
  endtask

  // Drive csv_tready for this cycle
  function automatic bit ready_value();
    case (ready_mode)
      READY_HIGH:   return 1'b1;
      READY_RANDOM: return $urandom_range(99) < 60;
      READY_DROPS:  return $urandom_range(99) >= 15;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if ($urandom_range(999) < 8) begin
          stall_left = 100;
          return 1'b0;
        end
        return $urandom_range(99) >= 10;
      end
    endcase
  endfunction

  // Check one word taken from the CSV port
  task automatic check_word();
    batch_c b;
    int     left;
    int     count;
    if (check_queue.size() == 0) begin
      $display("ERROR cycle %0d: word with no batch outstanding", cycle);
      errors++;
      return;
    end
    b     = check_queue[0];
    left  = b.expected.size() - check_byte;
    count = (left > 32) ? 32 : left;
    if (csv_tlast !== (left <= 32)) begin
      $display("ERROR cycle %0d: tlast %0b with %0d bytes left in the batch", cycle, csv_tlast, left);
      errors++;
    end
    for (int i = 0; i < 32; i++)
      if (csv_tkeep[i] !== (i < count)) begin
        $display("ERROR cycle %0d: tkeep %08h for %0d bytes", cycle, csv_tkeep, count);
        errors++;
        break;
      end
    for (int i = 0; i < count; i++)
      if (csv_tdata[i*8 +: 8] !== b.expected[check_byte + i]) begin
        $display("ERROR cycle %0d: byte %0d of batch is %02h, expected %02h", cycle, check_byte + i,
                 csv_tdata[i*8 +: 8], b.expected[check_byte + i]);
        errors++;
        break;
      end
    if (left == 32)
      cover_exact++;
    words_seen++;
    check_byte += count;
    if (check_byte == b.expected.size()) begin
      void'(check_queue.pop_front());
      check_byte = 0;
      batches_done++;
    end
  endtask

  // Drive the numeric lane outputs
  task automatic drive_lanes();
    n_valid   = '0;
    n_len     = 'x;
    n_special = 'x;
    n_sym     = 'x;
    while (lane_due.size() != 0 && lane_due[0] <= cycle) begin
      field_c f;
      int     l;
      f = lane_field.pop_front();
      l = lane_number.pop_front();
      void'(lane_due.pop_front());
      n_valid[l]          = 1'b1;
      n_len[l*5 +: 5]     = f.len;
      n_special[l*2 +: 2] = f.special;
      n_sym[l*64 +: 64]   = f.sym;
    end
  endtask

  // Drive one string piece when a credit allows
  task automatic drive_string();
    field_c f;
    int     size;
    p_valid = 1'b0;
    p_len   = 'x;
    p_bytes = 'x;
    p_last  = 1'bx;
    if (string_queue.size() == 0 || string_due[0] > cycle || piece_credits == 0)
      return;
    if ($urandom_range(99) < piece_gap_pct)
      return;
    f    = string_queue[0];
    size = f.piece_size[piece_index];
    p_valid = 1'b1;
    p_len   = 5'(size);
    p_last  = (piece_index == f.piece_size.size() - 1);
    if (size == 0 && !p_last)
      cover_empty_piece++;
    for (int i = 0; i < size; i++)
      p_bytes[i*8 +: 8] = f.text[piece_offset + i];
    piece_credits--;
    piece_offset += size;
    piece_index++;
    if (p_last) begin
      void'(string_queue.pop_front());
      void'(string_due.pop_front());
      piece_index  = 0;
      piece_offset = 0;
    end
  endtask

  // Issue one group of up to three columns of a row
  task automatic drive_dispatch();
    batch_c b;
    int     numeric;
    int     strings;
    int     count;
    seq_push  = '0;
    seq_lane  = 'x;
    seq_eor   = 'x;
    seq_eob   = 'x;
    seq_crlf  = 1'bx;
    seq_delim = 'x;
    if (issue_queue.size() == 0 || !seq_ready)
      return;
    if ($urandom_range(99) < issue_gap_pct)
      return;
    b       = issue_queue[0];
    numeric = 0;
    strings = 0;
    count   = 0;

    // Form the group
    while (count < 3 && issue_field + count < b.fields.size()) begin
      field_c f;
      f = b.fields[issue_field + count];
      if (count != 0 && (issue_field + count) % b.cols == 0)
        break;
      if (f.is_string) begin
        if (strings == 1 || string_queue.size() >= STR_QUEUE_DEPTH)
          break;
        strings++;
      end else begin
        if (numeric == NUM_LANES || lane_credits[numeric] == 0)
          break;
        numeric++;
      end
      count++;
    end
    if (count == 0)
      return;

    // Push the sequence and hand the fields to the lanes
    seq_crlf  = b.crlf;
    seq_delim = b.delim;
    numeric   = 0;
    for (int k = 0; k < count; k++) begin
      int     index;
      field_c f;
      index = issue_field + k;
      f     = b.fields[index];
      seq_push[k]     = 1'b1;
      seq_eor[k]      = (index % b.cols == b.cols - 1);
      seq_eob[k]      = (index == b.fields.size() - 1);
      if (f.is_string) begin
        seq_lane[k*3 +: 3] = LANE_STRING;
        string_queue.push_back(f);
        string_due.push_back(cycle + 2 + $urandom_range(4));
      end else begin
        seq_lane[k*3 +: 3] = 3'(numeric);
        lane_credits[numeric]--;
        lane_field.push_back(f);
        lane_number.push_back(numeric);
        lane_due.push_back(cycle + LANE_LATENCY);
        numeric++;
      end
    end
    issue_field += count;
    if (issue_field == b.fields.size()) begin
      void'(issue_queue.pop_front());
      issue_field = 0;
    end
  endtask

  // Run every cycle on the falling edge, so outputs are settled and inputs
  // are stable before the next rising edge
  always @(negedge clk) begin
    cycle++;
    if (!rst) begin
      // Collect credits
      for (int l = 0; l < NUM_LANES; l++)
        if (n_credit[l]) begin
          lane_credits[l]++;
          if (lane_credits[l] > FIELD_FIFO_DEPTH) begin
            $display("ERROR cycle %0d: lane %0d credit above depth", cycle, l);
            errors++;
          end
        end
      if (p_credit) begin
        piece_credits++;
        if (piece_credits > PIECE_FIFO_DEPTH) begin
          $display("ERROR cycle %0d: piece credit above depth", cycle);
          errors++;
        end
      end
      if (measure_on != 0)
        measure_fields.push_back($countones(n_credit));

      // Check that a stalled word stays put
      if (hold_valid && !(csv_tvalid && csv_tdata == hold_data && csv_tkeep == hold_keep
                          && csv_tlast == hold_last)) begin
        $display("ERROR cycle %0d: word changed or withdrawn while stalled", cycle);
        errors++;
      end
      if (ev_word)
        words_counted++;

      // Count the corner cases reached
      if (dut.u_out.tail_push) begin
        cover_split++;
        if (measure_on != 0)
          measure_splits++;
      end
      if (dut.u_take.stay)
        cover_stay++;
      if (dut.u_out.skid_count == 2'd3)
        cover_skid_full++;
      if (hold_valid)
        cover_stalled++;
      if (dut.u_seq.delim_count == 3'd4)
        cover_delim_full++;

      csv_tready = ready_value();
      if (csv_tvalid && csv_tready)
        check_word();
      hold_valid = csv_tvalid && !csv_tready;
      hold_data  = csv_tdata;
      hold_keep  = csv_tkeep;
      hold_last  = csv_tlast;

      drive_lanes();
      drive_string();
      drive_dispatch();
    end
    if (cycle > MAX_CYCLES) begin
      $display("ERROR: time-out at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Wait until every queued batch has left the port
  task automatic drain(string name);
    int start;
    start = cycle;
    while (check_queue.size() != 0 || issue_queue.size() != 0) begin
      @(negedge clk);
      if (cycle - start > 100000) begin
        $display("ERROR: case %s did not drain, %0d batches left", name, check_queue.size());
        errors++;
        $display("BENCH FAIL");
        $finish;
      end
    end
    repeat (12) @(negedge clk);
    if (!idle) begin
      $display("ERROR: case %s drained but idle is low", name);
      errors++;
    end
    $display("[rfmt_packer_tb] %-12s done at cycle %0d, %0d batches, %0d words, %0d errors",
             name, cycle, batches_done, words_seen, errors);
  endtask

  // Directed batches
  task automatic case_review();
    batch_c b;
    byte    content[$];

    // One row with a string split over two pieces
    b = new();
    b.rows = 1;
    b.cols = 3;
    b.crlf = 1'b0;
    b.delim = 8'h2C;
    b.fields.push_back(numeric_text("1"));
    content.delete();
    for (int i = 0; i < 20; i++)
      content.push_back(8'h61 + byte'(i));
    b.fields.push_back(string_field(content, 1'b0));
    b.fields[1].piece_size = '{16, 6};
    b.fields.push_back(numeric_text("2"));
    finish_batch(b);
    queue_batch(b);

    // Numeric batch end followed by a batch that opens with a string
    b = new();
    b.rows = 2;
    b.cols = 3;
    b.crlf = 1'b0;
    b.delim = 8'h2C;
    for (int i = 0; i < 6; i++)
      b.fields.push_back(numeric_text("-12.5"));
    finish_batch(b);
    queue_batch(b);
    b = new();
    b.rows = 1;
    b.cols = 2;
    b.crlf = 1'b0;
    b.delim = 8'h2C;
    content = '{8'h78, 8'h22, 8'h79};
    b.fields.push_back(string_field(content, 1'b0));
    b.fields.push_back(numeric_text("7"));
    finish_batch(b);
    queue_batch(b);

    // CRLF rows with a tab delimiter
    b = new();
    b.rows = 3;
    b.cols = 4;
    b.crlf = 1'b1;
    b.delim = 8'h09;
    for (int i = 0; i < 12; i++)
      b.fields.push_back((i % 4 == 2) ? string_random(20) : numeric_random(15));
    finish_batch(b);
    queue_batch(b);

    // One row, one null column, numeric and then string
    b = new();
    b.rows = 1;
    b.cols = 1;
    b.crlf = 1'b0;
    b.delim = 8'h2C;
    b.fields.push_back(numeric_random(0));
    finish_batch(b);
    queue_batch(b);
    b = new();
    b.rows = 1;
    b.cols = 1;
    b.crlf = 1'b1;
    b.delim = 8'h7C;
    content.delete();
    b.fields.push_back(string_field(content, 1'b1));
    finish_batch(b);
    queue_batch(b);

    // Exactly one full word, then a last run that spills into a second word
    b = new();
    b.rows = 1;
    b.cols = 4;
    b.crlf = 1'b0;
    b.delim = 8'h3B;
    b.fields.push_back(numeric_text("1234567"));
    b.fields.push_back(numeric_text("1234567"));
    b.fields.push_back(numeric_text("1234567"));
    b.fields.push_back(numeric_text("1234567"));
    finish_batch(b);
    queue_batch(b);
    b = new();
    b.rows = 1;
    b.cols = 5;
    b.crlf = 1'b0;
    b.delim = 8'h2C;
    for (int i = 0; i < 5; i++)
      b.fields.push_back(numeric_text("123456789"));
    finish_batch(b);
    queue_batch(b);
  endtask

  // Workload batches back to back at full rate
  task automatic case_rate();
    int  total;
    int  sum;
    int  first;
    int  last;
    int  fields;
    int  cycles;
    int  expected_rate;
    real row_cycles;

    // Draw lengths of one to nine characters, so that the batch ends fall
    // at every offset and many of them leave a split last word
    measure_fields.delete();
    measure_splits = 0;
    measure_on     = 1;
    for (int n = 0; n < 10; n++) begin
      batch_c b;
      b = new();
      b.rows  = 64;
      b.cols  = 12;
      b.crlf  = 1'b0;
      b.delim = 8'h2C;
      for (int i = 0; i < 64 * 12; i++) begin
        int symbols[$];
        int len;
        len = 1 + $urandom_range(8);
        for (int k = 0; k < len; k++)
          symbols.push_back($urandom_range(9));
        b.fields.push_back(numeric_symbols(symbols));
      end
      finish_batch(b);
      queue_batch(b);
    end
    drain("rate");
    measure_on = 0;

    // Count from the 8th row of the first batch to the 8th last row of the
    // last batch, which takes in nine batch ends
    total = 0;
    foreach (measure_fields[i])
      total += measure_fields[i];
    sum   = 0;
    first = -1;
    last  = -1;
    foreach (measure_fields[i]) begin
      sum += measure_fields[i];
      if (first < 0 && sum >= 8 * 12)
        first = i;
      if (last < 0 && sum >= total - 8 * 12)
        last = i;
    end
    fields = 0;
    for (int i = first + 1; i <= last; i++)
      fields += measure_fields[i];
    cycles        = last - first;
    expected_rate = (NUM_LANES < 3) ? NUM_LANES : 3;
    row_cycles    = 12.0 * real'(cycles) / real'(fields);
    $display("[rfmt_packer_tb] rate: %0d fields in %0d cycles, %0d split batch ends, %0.3f cycles per 12-column row",
             fields, cycles, measure_splits, row_cycles);
    $display("FIGURE row_cycles %0.3f", row_cycles);
    $display("FIGURE lanes %0d", NUM_LANES);
    if (total != 10 * 64 * 12 || fields != expected_rate * cycles) begin
      $display("ERROR: steady state is not %0d fields per cycle", expected_rate);
      errors++;
    end
    if (measure_splits == 0) begin
      $display("ERROR: no split batch end during the rate measurement");
      errors++;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    errors        = 0;
    ready_mode    = READY_HIGH;
    issue_gap_pct = 0;
    piece_gap_pct = 0;
    piece_credits = PIECE_FIFO_DEPTH;
    for (int l = 0; l < NUM_LANES; l++)
      lane_credits[l] = FIELD_FIFO_DEPTH;
    csv_tready = 1'b0;
    n_valid    = '0;
    p_valid    = 1'b0;
    seq_push   = '0;

    $display("[rfmt_packer_tb] reset, seed %0d, %0d numeric lanes", seed, NUM_LANES);
    repeat (4) @(negedge clk);
    rst = 1'b0;

    $display("[rfmt_packer_tb] case review: directed rows, csv_tready high");
    case_review();
    drain("review");

    $display("[rfmt_packer_tb] case review_drops: directed rows, single-cycle drops");
    ready_mode = READY_DROPS;
    case_review();
    drain("review_drops");

    $display("[rfmt_packer_tb] case rate: ten 64-row batches of 12 numeric fields of up to 9 characters");
    ready_mode = READY_HIGH;
    case_rate();

    for (int mode = READY_HIGH; mode <= READY_STALLS; mode++) begin
      string name;
      name = $sformatf("random_%0d", mode);
      $display("[rfmt_packer_tb] case %s: random batches, csv_tready mode %0d", name, mode);
      ready_mode    = mode;
      issue_gap_pct = (mode == READY_HIGH) ? 0 : 20;
      piece_gap_pct = (mode == READY_HIGH) ? 0 : 20;
      for (int i = 0; i < 200; i++)
        queue_batch(batch_random(12, 14));
      drain(name);
    end

    $display("[rfmt_packer_tb] case tiny_batches: one-row batches with their own delimiters");
    ready_mode    = READY_RANDOM;
    issue_gap_pct = 0;
    for (int i = 0; i < 80; i++)
      queue_batch(batch_random(2, 3));
    drain("tiny_batches");

    $display("[rfmt_packer_tb] case long_strings: strings up to 200 bytes, long stalls");
    ready_mode = READY_STALLS;
    for (int i = 0; i < 12; i++) begin
      batch_c b;
      b       = new();
      b.rows  = 2 + $urandom_range(4);
      b.cols  = 3;
      b.crlf  = 1'b0;
      b.delim = 8'h2C;
      for (int k = 0; k < b.rows * b.cols; k++)
        b.fields.push_back((k % 3 == 1) ? string_random(200) : numeric_random(15));
      finish_batch(b);
      queue_batch(b);
    end
    drain("long_strings");

    if (words_counted != words_seen) begin
      $display("ERROR: ev_word counted %0d words, %0d taken", words_counted, words_seen);
      errors++;
    end
    $display("[rfmt_packer_tb] %0d words checked in %0d cycles", words_seen, cycle);
    $display("[rfmt_packer_tb] coverage: %0d split batch ends, %0d exact-word batch ends, %0d string stays,",
             cover_split, cover_exact, cover_stay);
    $display("[rfmt_packer_tb] coverage: %0d empty non-last pieces, %0d cycles with a full skid, %0d stalled cycles,",
             cover_empty_piece, cover_skid_full, cover_stalled);
    $display("[rfmt_packer_tb] coverage: %0d cycles with four batches queued", cover_delim_full);
    if (cover_split == 0 || cover_exact == 0 || cover_stay == 0 || cover_empty_piece == 0
        || cover_skid_full == 0 || cover_stalled == 0 || cover_delim_full == 0) begin
      $display("ERROR: a corner case was never reached");
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
