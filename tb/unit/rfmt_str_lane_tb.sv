// String lane unit bench

module rfmt_str_lane_tb;
  import rfmt_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int HEAP_BYTES   = 1024;
  localparam int CYCLE_LIMIT  = 3000000;
  localparam int ERROR_LIMIT  = 10;

  // Heap fill styles
  localparam int FILL_PLAIN  = 0;
  localparam int FILL_QUOTES = 1;
  localparam int FILL_MIXED  = 2;
  localparam int FILL_SPARSE = 3;
  localparam int FILL_BANDS  = 4;

  // Piece credit return modes
  localparam int RETURN_RANDOM = 0;
  localparam int RETURN_AT_ONCE = 1;

  class Field;
    bit           is_null;
    int           offset;
    int           len;
    bit           measure;
    byte unsigned text[$];
    int           pieces;
    int           first_cycle;
    int           last_cycle;
  endclass

  class Descriptor;
    int offset;
    int len;
    bit is_null;
    bit set;
    bit eob;
  endclass

  logic         clk = 1'b0;
  logic         rst = 1'b1;

  logic         sq_valid = 1'b0;
  logic [10:0]  sq_offset = '0;
  logic [10:0]  sq_len = '0;
  logic         sq_null = 1'b0;
  logic         sq_set = 1'b0;
  logic         sq_eob = 1'b0;
  logic         sq_credit;
  logic         heap_re;
  logic [6:0]   heap_raddr;
  logic [127:0] heap_rdata = '0;
  logic         p_valid;
  logic [4:0]   p_len;
  logic [127:0] p_bytes;
  logic         p_last;
  logic         p_credit = 1'b0;
  logic [1:0]   str_set_done;
  logic         idle;

  always #0.5 clk = ~clk;

  rfmt_str_lane dut (
    .clk          (clk),
    .rst          (rst),
    .test_en      (1'b0),
    .sq_valid     (sq_valid),
    .sq_offset    (sq_offset),
    .sq_len       (sq_len),
    .sq_null      (sq_null),
    .sq_set       (sq_set),
    .sq_eob       (sq_eob),
    .sq_credit    (sq_credit),
    .heap_re      (heap_re),
    .heap_raddr   (heap_raddr),
    .heap_rdata   (heap_rdata),
    .p_valid      (p_valid),
    .p_len        (p_len),
    .p_bytes      (p_bytes),
    .p_last       (p_last),
    .p_credit     (p_credit),
    .str_set_done (str_set_done),
    .idle         (idle)
  );

  // Bench state
  byte unsigned heap [2][HEAP_BYTES];
  bit           set_busy [2];
  int           last_read [2];
  int           cycle;
  int           errors;

  Descriptor    pending [$];
  Field         expected [$];
  Field         finished [$];
  byte unsigned received [$];

  int           queue_credits;
  int           driven_total;
  int           driven_strings;
  bit           wire_is_string;
  int           credit_total;
  int           fields_done;
  int           short_pieces;
  int           batches_sent;
  int           batches_done;
  int           pieces_sent;
  int           credits_seen;
  int           model_fifo;
  int           stall;
  int           return_mode;
  int           push_percent;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "too many errors");
    end
  endtask

  function automatic int next_stall();
    if (return_mode == RETURN_AT_ONCE) begin
      return 0;
    end
    if ($urandom_range(0, 99) < 2) begin
      return $urandom_range(50, 400);
    end
    return $urandom_range(0, 3);
  endfunction

  // Model the heap, the dispatcher and the packer
  always @(posedge clk) begin
    if (rst) begin
      queue_credits = STR_QUEUE_DEPTH;
      stall = 0;
    end else begin
      cycle++;
      if (cycle > CYCLE_LIMIT) begin
        fail("time-out");
        $display("BENCH FAIL (time-out)");
        $fatal(1, "time-out");
      end

      // Check idle against the work handed to the lane
      if (idle) begin
        if (driven_total - (sq_valid ? 1 : 0) != credit_total + (sq_credit ? 1 : 0)) begin
          fail("idle with a descriptor queued");
        end
        if (driven_strings - (wire_is_string ? 1 : 0) != fields_done) begin
          fail("idle with a field unfinished");
        end
      end

      // Answer heap reads one cycle later
      if (heap_re) begin
        if (!set_busy[heap_raddr[6]]) begin
          fail($sformatf("heap read of released set %0d", heap_raddr[6]));
        end
        last_read[heap_raddr[6]] = cycle;
        for (int i = 0; i < 16; i++) begin
          heap_rdata[8*i +: 8] <= heap[heap_raddr[6]][{heap_raddr[5:0], 4'(i)}];
        end
      end else begin
        heap_rdata <= {$urandom, $urandom, $urandom, $urandom};
      end

      // Release sets and overwrite them at once, as the writer may
      for (int s = 0; s < 2; s++) begin
        if (str_set_done[s]) begin
          if (!set_busy[s]) begin
            fail($sformatf("set %0d released while free", s));
          end
          if (cycle < last_read[s] + 2) begin
            fail($sformatf("set %0d released %0d cycles after its last heap read", s, cycle - last_read[s]));
          end
          set_busy[s] = 1'b0;
          batches_done++;
          for (int i = 0; i < HEAP_BYTES; i++) begin
            heap[s][i] = 8'($urandom);
          end
        end
      end

      // Count returned queue credits
      if (sq_credit) begin
        queue_credits++;
        credit_total++;
        if (queue_credits > STR_QUEUE_DEPTH) begin
          fail("more queue credits returned than taken");
        end
      end

      // Check each piece
      if (p_valid) begin
        check_piece();
      end
      if (p_credit) begin
        credits_seen++;
      end

      // Return piece credits after a random delay
      p_credit <= 1'b0;
      if (stall > 0) begin
        stall--;
      end else if (model_fifo > 0) begin
        p_credit <= 1'b1;
        model_fifo--;
        stall = next_stall();
      end

      // Push the next descriptor against a queue credit
      sq_valid <= 1'b0;
      wire_is_string = 1'b0;
      if (queue_credits > 0 && pending.size() > 0 && $urandom_range(0, 99) < push_percent) begin
        Descriptor d;
        d = pending.pop_front();
        sq_valid  <= 1'b1;
        sq_offset <= 11'(d.offset);
        sq_len    <= 11'(d.len);
        sq_null   <= d.is_null;
        sq_set    <= d.set;
        sq_eob    <= d.eob;
        queue_credits--;
        driven_total++;
        if (!d.eob) begin
          driven_strings++;
          wire_is_string = 1'b1;
        end
      end
    end
  end

  task automatic check_piece();
    Field f;

    pieces_sent++;
    if (pieces_sent - credits_seen > PIECE_FIFO_DEPTH) begin
      fail("piece sent without a credit");
    end
    model_fifo++;

    if (p_len > 5'd16) begin
      fail($sformatf("piece length %0d", p_len));
    end
    if (expected.size() == 0) begin
      fail("piece with no field expected");
      return;
    end

    f = expected[0];
    f.pieces++;
    if (f.pieces == 1) begin
      f.first_cycle = cycle;
    end

    if (f.is_null) begin
      if (p_len != 5'd0 || !p_last) begin
        fail($sformatf("null field gave a piece of %0d bytes, last %0d", p_len, p_last));
      end
    end else begin
      if (p_len == 5'd0) begin
        fail("empty piece inside a string");
      end
      if (!p_last && p_len != 5'd16) begin
        short_pieces++;
      end
      for (int i = 0; i < int'(p_len); i++) begin
        received.push_back(p_bytes[8*i +: 8]);
      end
      if (received.size() > f.text.size()) begin
        fail($sformatf("string at %0d length %0d overruns its text (%0d of %0d bytes)",
                       f.offset, f.len, received.size(), f.text.size()));
      end
      if (p_last) begin
        if (received.size() != f.text.size()) begin
          fail($sformatf("string at %0d length %0d ended after %0d of %0d bytes",
                         f.offset, f.len, received.size(), f.text.size()));
        end else begin
          for (int i = 0; i < f.text.size(); i++) begin
            if (received[i] != f.text[i]) begin
              fail($sformatf("string at %0d length %0d differs at byte %0d: %02x, expected %02x",
                             f.offset, f.len, i, received[i], f.text[i]));
              break;
            end
          end
        end
        if (f.pieces > (f.text.size() + 15) / 16 + 1) begin
          fail($sformatf("string of %0d bytes took %0d pieces", f.text.size(), f.pieces));
        end
      end
    end

    if (p_last) begin
      f.last_cycle = cycle;
      received.delete();
      void'(expected.pop_front());
      fields_done++;
      if (f.measure) begin
        finished.push_back(f);
      end
    end
  endtask

  // Fill one set of the heap
  task automatic fill_heap(input int s, input int style);
    for (int i = 0; i < HEAP_BYTES; i++) begin
      byte unsigned value;
      int band_style;

      band_style = style;
      if (style == FILL_BANDS) begin
        band_style = (i / 64) % 4;
      end
      value = 8'($urandom);
      case (band_style)
        FILL_PLAIN:  if (value == 8'h22) value = 8'h23;
        FILL_QUOTES: value = 8'h22;
        FILL_MIXED:  if ($urandom_range(0, 99) < 30) value = 8'h22;
        FILL_SPARSE: if ($urandom_range(0, 19) == 0) value = 8'h22; else if (value == 8'h22) value = 8'h21;
        default:     value = value;
      endcase
      heap[s][i] = value;
    end
  endtask

  // Queue one batch on the next set, ending with its marker
  task automatic send_batch(input int style, input Field fields[$], input int null_count);
    int        s;
    Descriptor marker;

    s = batches_sent % 2;
    while (set_busy[s]) begin
      @(posedge clk);
    end
    fill_heap(s, style);
    set_busy[s] = 1'b1;

    // Scatter the nulls among the strings
    for (int n = 0; n < null_count; n++) begin
      Field f;
      f = new();
      f.is_null = 1'b1;
      f.offset = $urandom_range(0, 2047);
      f.len = $urandom_range(0, 2047);
      fields.insert($urandom_range(0, fields.size()), f);
    end

    foreach (fields[i]) begin
      Descriptor d;
      d = new();
      d.offset = fields[i].offset;
      d.len = fields[i].len;
      d.is_null = fields[i].is_null;
      d.set = s[0];
      d.eob = 1'b0;
      if (!fields[i].is_null) begin
        fields[i].text.push_back(8'h22);
        for (int b = 0; b < fields[i].len; b++) begin
          fields[i].text.push_back(heap[s][fields[i].offset + b]);
          if (heap[s][fields[i].offset + b] == 8'h22) begin
            fields[i].text.push_back(8'h22);
          end
        end
        fields[i].text.push_back(8'h22);
      end
      expected.push_back(fields[i]);
      pending.push_back(d);
    end

    marker = new();
    marker.set = s[0];
    marker.eob = 1'b1;
    pending.push_back(marker);
    batches_sent++;
  endtask

  function automatic Field make_string(input int offset, input int len);
    Field f;
    f = new();
    f.offset = offset;
    f.len = len;
    return f;
  endfunction

  // Wait for every batch to leave the lane
  task automatic drain();
    while (expected.size() > 0 || pending.size() > 0 || batches_done != batches_sent) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  int lengths [10] = '{0, 1, 15, 16, 17, 31, 32, 33, 200, 1024};
  int directed_styles [3] = '{FILL_PLAIN, FILL_QUOTES, FILL_MIXED};

  initial begin
    int seed;
    Field batch [$];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    return_mode = RETURN_RANDOM;
    push_percent = 70;
    $display("rfmt_str_lane bench, seed %0d", seed);

    // Reset
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    @(posedge clk);
    if (!idle) begin
      fail("not idle after reset");
    end

    // Run every length at every alignment
    foreach (lengths[n]) begin
      foreach (directed_styles[k]) begin
        int style;
        style = directed_styles[k];
        batch.delete();
        for (int align = 0; align < 16; align++) begin
          int blocks;
          if (lengths[n] + align > HEAP_BYTES) begin
            continue;
          end
          blocks = (HEAP_BYTES - lengths[n] - align) / 16;
          batch.push_back(make_string(align + 16 * $urandom_range(0, blocks), lengths[n]));
          if (batch.size() == 8 || align == 15) begin
            send_batch(style, batch, $urandom_range(0, 1));
            batch.delete();
          end
        end
        if (batch.size() > 0) begin
          send_batch(style, batch, 1);
          batch.delete();
        end
      end
      drain();
      $display("cycle %6d: length %4d at all alignments done, %0d fields, %0d pieces",
               cycle, lengths[n], fields_done, pieces_sent);
    end

    // Send batches without strings
    batch.delete();
    for (int i = 0; i < 4; i++) begin
      send_batch(FILL_PLAIN, batch, 0);
    end
    send_batch(FILL_PLAIN, batch, 3);
    drain();
    $display("cycle %6d: marker-only and null-only batches done", cycle);

    // Run random batches
    for (int b = 0; b < 200; b++) begin
      int count;
      batch.delete();
      count = $urandom_range(0, 12);
      for (int i = 0; i < count; i++) begin
        int len;
        int pick;
        pick = $urandom_range(0, 9);
        if (pick < 4) begin
          len = $urandom_range(0, 40);
        end else if (pick < 8) begin
          len = $urandom_range(0, 256);
        end else begin
          len = $urandom_range(0, HEAP_BYTES);
        end
        batch.push_back(make_string($urandom_range(0, HEAP_BYTES - len), len));
      end
      push_percent = $urandom_range(20, 100);
      send_batch($urandom_range(FILL_PLAIN, FILL_BANDS), batch, $urandom_range(0, 2));
      if (b % 50 == 49) begin
        $display("cycle %6d: %0d random batches queued, %0d fields, %0d pieces",
                 cycle, b + 1, fields_done, pieces_sent);
      end
    end
    drain();
    $display("cycle %6d: random batches done, %0d fields, %0d pieces, %0d short pieces",
             cycle, fields_done, pieces_sent, short_pieces);

    // Measure the rate with credits returned at once
    return_mode = RETURN_AT_ONCE;
    push_percent = 100;
    batch.delete();
    batch.push_back(make_string(0, 1024));
    batch.push_back(make_string(0, 1000));
    batch.push_back(make_string(7, 1000));
    foreach (batch[i]) begin
      batch[i].measure = 1'b1;
    end
    send_batch(FILL_PLAIN, batch, 0);
    batch.delete();
    batch.push_back(make_string(0, 1024));
    batch.push_back(make_string(9, 1000));
    foreach (batch[i]) begin
      batch[i].measure = 1'b1;
    end
    send_batch(FILL_QUOTES, batch, 0);
    drain();

    foreach (finished[i]) begin
      int span;
      span = finished[i].last_cycle - finished[i].first_cycle + 1;
      $display("cycle %6d: %4d source bytes at offset %0d gave %4d bytes in %3d pieces over %3d cycles",
               cycle, finished[i].len, finished[i].offset, finished[i].text.size(), finished[i].pieces, span);
      if (span > finished[i].pieces + 2) begin
        fail($sformatf("pieces of one string left in %0d cycles for %0d pieces", span, finished[i].pieces));
      end
      if (finished[i].len == 1024 && finished[i].pieces > 140) begin
        fail($sformatf("1,024-byte string took %0d pieces", finished[i].pieces));
      end
    end

    // Check the lane is back to rest
    repeat (20) @(posedge clk);
    if (!idle) begin
      fail("not idle at the end");
    end
    if (queue_credits != STR_QUEUE_DEPTH) begin
      fail($sformatf("%0d queue credits held at the end", queue_credits));
    end
    if (pieces_sent != credits_seen) begin
      fail("piece credits not all returned");
    end
    if (batches_done != batches_sent) begin
      fail("a batch was not released");
    end

    $display("cycle %6d: %0d batches, %0d fields, %0d pieces, %0d errors",
             cycle, batches_sent, fields_done, pieces_sent, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
