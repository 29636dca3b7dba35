// Seram-RFMT top-level testbench

`timescale 1ns/1ps

module rfmt_tb;
  import rfmt_tb_pkg::*;

  localparam int      MAX_BEATS = 1 << 16;
  localparam int      MAX_WORDS = 1 << 17;
  localparam int      FAIL_LIMIT = 10;
  localparam int      HANG_CYCLES = 20000;
  localparam realtime RUN_LIMIT = 1.0e6;
  localparam realtime NEVER = 1.0e18;
  localparam int      READY_AFTER_RELEASE = 8;

  typedef enum {READY_HIGH, READY_LOW, READY_RANDOM, READY_STALLS, READY_HOLD_LAST} ready_mode_t;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [255:0] col_tdata = '0;
  logic         col_tvalid = 1'b0;
  logic         col_tlast = 1'b0;
  logic         col_tready;
  logic [255:0] csv_tdata;
  logic [31:0]  csv_tkeep;
  logic         csv_tvalid;
  logic         csv_tlast;
  logic         csv_tready = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'd0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [15:0]  scan_out;
  logic         bus_stall = 1'b0;

  // Another slave's wait state is modelled by holding the bus ready low.
  assign ahb_hready = ahb_hreadyout && !bus_stall;

  rfmt dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .col_tdata     (col_tdata),
    .col_tvalid    (col_tvalid),
    .col_tlast     (col_tlast),
    .col_tready    (col_tready),
    .csv_tdata     (csv_tdata),
    .csv_tkeep     (csv_tkeep),
    .csv_tvalid    (csv_tvalid),
    .csv_tlast     (csv_tlast),
    .csv_tready    (csv_tready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // run settings
  string   test_name;
  string   case_folder;
  int      seed;
  real     core_period = 1.0;
  real     hclk_period = 2.5;
  real     hclk_phase;
  Random   rng = new(1);

  // Both clocks start from the plusargs, so they are parsed here rather than in the test thread.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    hclk_phase = 0.07 + 0.36 * real'(rng.range(0, 1000)) / 1000.0;

    // Assert the core reset with a falling edge at time zero. The synchronizer clears on that
    // edge, whatever state the simulator starts its flops in.
    core_rst_n = 1'b0;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(hclk_phase);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
    join_none
  end

  // Failure reporting

  int     fail_count = 0;
  longint core_cycle = 0;

  function automatic void fail(string message);
    fail_count++;
    $display("BENCH FAIL at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
    if (fail_count >= FAIL_LIMIT) begin
      $display("BENCH FAIL stopping after %0d failures", fail_count);
      $finish;
    end
  endfunction

  // Count the failure too, because $finish only ends the run once the current time step is over.
  function automatic void fatal(string message);
    fail_count++;
    $display("BENCH FAIL at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Latency bound of a configuration write and age bound of a snapshot
  function automatic realtime crossing_bound();
    return 64 * core_period + 8 * hclk_period;
  endfunction

  function automatic realtime crossing_slack();
    return 8 * core_period + 2 * hclk_period;
  endfunction

  // Least age of a counted event at the end of the read's data phase.
  // At the rated clocks the interface gives 6 hclk cycles, more than 4 of each clock.
  function automatic realtime snapshot_minimum();
    realtime least;
    least = 4 * core_period + 4 * hclk_period;
    if (core_period == 1.0 && hclk_period == 2.5)
      least = 6 * hclk_period;
    return least;
  endfunction

  // Vectors

  logic [259:0] beat_file [0:MAX_BEATS];
  logic [291:0] word_file [0:MAX_WORDS];
  logic [31:0]  small_file [0:4095];
  CaseData      loaded[string];
  string        data_kinds[5] = '{"cfg", "beats", "words", "counts", "batches"};

  function automatic string case_path(string name, string kind);
    return {case_folder, "/", name, ".", kind, ".hex"};
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void read_case(string name);
    CaseData data;
    int beat_count, word_count, batch_count, beat_index, word_index;

    foreach (data_kinds[k])
      if (!file_exists(case_path(name, data_kinds[k]))) begin
        fatal($sformatf("missing vector file %s", case_path(name, data_kinds[k])));
        return;
      end
    data = new;
    data.name = name;

    // read configuration and counts
    small_file[0] = '0;
    $readmemh(case_path(name, "cfg"), small_file);
    data.cfg = config_t'(small_file[0][9:0]);
    $readmemh(case_path(name, "counts"), small_file);
    for (int k = 0; k < 5; k++)
      data.counts[k] = small_file[k];

    // read beats and words
    $readmemh(case_path(name, "beats"), beat_file);
    beat_count = int'(beat_file[0][31:0]);
    if (beat_count > MAX_BEATS)
      fatal($sformatf("case %s has %0d beats, the bench holds %0d", name, beat_count, MAX_BEATS));
    for (int k = 1; k <= beat_count; k++)
      data.beats.push_back(beat_file[k]);
    $readmemh(case_path(name, "words"), word_file);
    word_count = int'(word_file[0][31:0]);
    if (word_count > MAX_WORDS)
      fatal($sformatf("case %s has %0d words, the bench holds %0d", name, word_count, MAX_WORDS));
    for (int k = 1; k <= word_count; k++)
      data.words.push_back(word_file[k]);

    // split into batches
    $readmemh(case_path(name, "batches"), small_file);
    batch_count = int'(small_file[0]);
    beat_index = 0;
    word_index = 0;
    for (int b = 0; b < batch_count; b++) begin
      data.first_beat.push_back(beat_index);
      data.first_word.push_back(word_index);
      data.batch_beats.push_back(int'(small_file[b + 1][31:16]));
      data.batch_words.push_back(int'(small_file[b + 1][15:0]));
      beat_index += int'(small_file[b + 1][31:16]);
      word_index += int'(small_file[b + 1][15:0]);
    end
    if (beat_index != beat_count || word_index != word_count)
      fatal($sformatf("case %s: batch list covers %0d beats and %0d words, files hold %0d and %0d",
                      name, beat_index, word_index, beat_count, word_count));

    // compare the malformed rules with the model
    for (int b = 0; b < batch_count; b++) begin
      if (!data.beats[data.first_beat[b] + data.batch_beats[b] - 1][256])
        fatal($sformatf("case %s batch %0d does not end with tlast", name, b));
      if ((data.cause(b) == CAUSE_NONE) != data.well_formed(b))
        note($sformatf("NOTE case %s batch %0d: bench rules give cause %0d, model gives %0d words",
                       name, b, data.cause(b), data.batch_words[b]));
    end

    note($sformatf("loaded %s: %0d batches, %0d beats, %0d words, %s", name, batch_count, beat_count,
                   word_count, config_text(data.cfg)));
    loaded[name] = data;
  endfunction

  function automatic void read_cases(string names[$]);
    foreach (names[k])
      if (!loaded.exists(names[k]))
        read_case(names[k]);
  endfunction

  function automatic CaseData load_case(string name);
    if (!loaded.exists(name))
      fatal($sformatf("case %s was not read for this run", name));
    return loaded[name];
  endfunction

  // Cases that each run reads
  function automatic void cases_for(string test, ref string names[$]);
    case (test)
      "malformed", "drop_enable": names = '{"malformed", "types"};
      "workload":  names = '{"workload"};
      "stalls":    names = '{"random", "review_r2", "review_r3"};
      "review":    names = '{"review_r2", "review_r3", "review_r4", "reuse_r14", "crlf"};
      "enable_clear": names = '{"reuse_r14"};
      "core_reset": names = '{"random", "strings", "nulls"};
      "ahb_reset", "reset_config", "snapshot_age": names = '{"random"};
      "reset_min": names = '{"types", "strings", "nulls", "shapes", "random", "malformed"};
      "reset_drop", "drop_reference": names = '{"malformed"};
      "regs":      names = '{"malformed", "types", "shapes"};
      "types":     names = '{"types", "nan"};
      default:     names = '{test};
    endcase
  endfunction


  // Shared state of the core side

  ready_mode_t   ready_mode = READY_HIGH;
  int            stall_left = 0;
  int            hold_cycles = 100;
  bit            last_held = 0;
  int            gap_percent = 0;
  int            gap_left = 0;
  bit            hold_after_header = 0;

  BatchRef       send_queue[$];
  BatchRef       sending;
  int            beat_index;
  bit            offer_taken;
  int            batches_started = 0;
  int            batches_ended = 0;
  int            epoch_headers = 0;
  int            epoch_ok_headers = 0;
  int            batches_in_block = 0;
  realtime       busy_since = 0.0;
  realtime       last_header_time = 0.0;

  Expected       expected[$];
  Expected       current;
  Candidate      candidates[$];
  bit            current_failed;
  int            received_bytes;
  int            received_words;
  Expected       finished[$];
  bit            keep_finished = 0;
  longint        words_checked = 0;
  longint        batches_checked = 0;
  longint        open_choices = 0;

  Epoch          epoch = new(0.0);
  Epoch          previous_epoch = new(0.0);
  config_event_t config_log[$];

  int            reset_edges = 0;
  int            release_edges = 0;
  bit            flush_done = 1;
  realtime       core_assert_time = 0.0;
  realtime       core_release_time = 0.0;
  realtime       ahb_assert_time = -NEVER;
  realtime       ahb_release_time = -NEVER;

  bit            last_valid = 0;
  bit            last_ready = 0;
  logic [255:0]  last_data;
  logic [31:0]   last_keep;
  logic          last_last;
  bit            stall_check_armed = 0;
  int            quiet_cycles = 0;
  bit            progress = 0;

  // register model
  logic [1:0]    reg_ctrl = 2'b01;
  logic [7:0]    reg_delim = 8'h2C;
  int            drop_expect = 0;
  logic [3:0]    lanes = '0;

  function automatic string drop_text();
    case (drop_expect)
      0: return "clear";
      1: return "set";
      default: return "either way";
    endcase
  endfunction

  function automatic config_t register_config();
    return '{enable: reg_ctrl[0], crlf: reg_ctrl[1], delim: reg_delim};
  endfunction

  // Configuration history

  // A reset holds back every configuration still in flight when it starts, so
  // the core may keep an older one until two transfers after the release.
  function automatic void extend_config_events(realtime assert_time, realtime release_time);
    realtime settle;
    settle = release_time + 2 * crossing_bound();
    foreach (config_log[j])
      if (config_log[j].by_time == NEVER || (config_log[j].by_time > assert_time && config_log[j].by_time < settle))
        config_log[j].by_time = settle;
  endfunction

  function automatic void push_config_event(realtime from_time, realtime by_time);
    config_event_t item;
    item.from_time = from_time;
    item.by_time = by_time;
    item.cfg = register_config();
    config_log.push_back(item);
  endfunction

  // Configurations that a header accepted at a given time may take. The core accepts no header
  // while it holds ENABLE 0, so such a configuration is left out.
  function automatic void allowed_configs(realtime header_time, ref config_t allowed[$]);
    int settled;
    allowed.delete();
    settled = 0;
    foreach (config_log[j])
      if (config_log[j].by_time <= header_time)
        settled = j;
    for (int j = settled; j < config_log.size(); j++) begin
      bit seen;
      if (config_log[j].from_time > header_time || !config_log[j].cfg.enable)
        continue;
      seen = 0;
      foreach (allowed[k])
        if (allowed[k].delim == config_log[j].cfg.delim && allowed[k].crlf == config_log[j].cfg.crlf)
          seen = 1;
      if (!seen)
        allowed.push_back(config_log[j].cfg);
    end
  endfunction

  // Core clock edge bookkeeping

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n)
      reset_edges++;
    else
      release_edges++;
    handshake_check(1'b1);
  end

  // Check both handshakes at every core_clk edge of a core reset, from time zero on. A rising edge
  // sees the values from just before it.
  function automatic void handshake_check(bit rising);
    string edge_name;
    edge_name = rising ? "rising" : "falling";
    if (!core_rst_n) begin
      if (csv_tvalid)
        fail($sformatf("csv_tvalid high at a %s core_clk edge in core reset, %0d rising edges after assertion",
                       edge_name, reset_edges));
      if (col_tready)
        fail($sformatf("col_tready high at a %s core_clk edge in core reset, %0d rising edges after assertion",
                       edge_name, reset_edges));
    end else if (rising && release_edges <= READY_AFTER_RELEASE && col_tready) begin
      fail($sformatf("col_tready high at rising core_clk edge %0d after core reset release, low expected to edge %0d",
                     release_edges, READY_AFTER_RELEASE));
    end
  endfunction

  // Drop everything in flight once the core reset has taken hold
  function automatic void flush_core();
    expected.delete();
    current = null;
    candidates.delete();
    send_queue.delete();
    sending = null;
    col_tvalid = 1'b0;
    offer_taken = 0;
    previous_epoch = epoch;
    epoch = new(core_assert_time);
    epoch_headers = 0;
    epoch_ok_headers = 0;
    batches_in_block = 0;
    flush_done = 1;
  endfunction

  function automatic void core_reset_step();
    if (!core_rst_n) begin
      if (reset_edges >= 2 && !flush_done)
        flush_core();
      return;
    end
    if (epoch_headers == 0 && csv_tvalid)
      fail("csv_tvalid high after core reset before any batch was accepted");
  endfunction

  // CSV stream

  function automatic logic next_ready();
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW:  return 1'b0;
      // hold the last word of each batch
      READY_HOLD_LAST: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (csv_tvalid && csv_tlast && !last_held) begin
          last_held = 1;
          stall_left = hold_cycles - 1;
          return 1'b0;
        end
        last_held = 0;
        return 1'b1;
      end
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (rng.chance(1, ready_mode == READY_STALLS ? 60 : 400)) begin
          stall_left = rng.range(100, 300);
          return 1'b0;
        end
        if (rng.chance(1, 40)) begin
          stall_left = rng.range(1, 8);
          return 1'b0;
        end
        return !rng.chance(1, 6);
      end
    endcase
  endfunction

  function automatic string text_hex(input text_t text, input int first, input int count);
    string result;
    result = "";
    for (int k = count - 1; k >= 0; k--)
      result = {result, $sformatf("%02h", first + k < text.size() ? text[first + k] : 8'h00)};
    return result;
  endfunction

  function automatic string word_hex(logic [255:0] data, logic [31:0] keep);
    string result;
    result = "";
    for (int k = 31; k >= 0; k--)
      result = {result, keep[k] ? $sformatf("%02h", data[8 * k +: 8]) : "--"};
    return result;
  endfunction

  // Compare one CSV word with a candidate text
  function automatic bit word_matches(Candidate candidate, output string detail);
    int remaining, count;
    logic [31:0] keep;
    logic last;
    bit match;
    remaining = candidate.bytes.size() - received_bytes;
    if (remaining <= 0) begin
      detail = $sformatf("extra word after %0d bytes, got keep %08h last %0d data %s", received_bytes,
                         csv_tkeep, csv_tlast, word_hex(csv_tdata, csv_tkeep));
      return 1'b0;
    end
    count = remaining > 32 ? 32 : remaining;
    keep = count == 32 ? 32'hFFFF_FFFF : (32'h1 << count) - 1;
    last = remaining <= 32;
    match = csv_tkeep == keep && csv_tlast == last;
    for (int k = 0; k < count && match; k++)
      if (csv_tdata[8 * k +: 8] != candidate.bytes[received_bytes + k])
        match = 0;
    if (!match)
      detail = $sformatf("byte %0d, %s: expected keep %08h last %0d data %s, got keep %08h last %0d data %s",
                         received_bytes, config_text(candidate.cfg), keep, last,
                         text_hex(candidate.bytes, received_bytes, count), csv_tkeep, csv_tlast,
                         word_hex(csv_tdata, csv_tkeep));
    return match;
  endfunction

  function automatic void build_candidates();
    config_t allowed[$];
    int row_end[$];
    candidates.delete();
    allowed_configs(current.header_time, allowed);
    if (allowed.size() == 0) begin
      fail($sformatf("case %s batch %0d: header accepted at %0.3f ns while the core could hold only configurations with ENABLE 0",
                     current.source.name, current.batch, current.header_time));
      current_failed = 1;
      return;
    end
    foreach (allowed[k]) begin
      Candidate candidate;
      candidate = new;
      candidate.cfg = allowed[k];
      if (allowed[k].delim == current.source.cfg.delim && allowed[k].crlf == current.source.cfg.crlf)
        current.source.model_text(current.batch, candidate.bytes);
      else if (!current.source.rebuild(current.batch, allowed[k], candidate.bytes, row_end))
        fatal($sformatf("cannot rebuild case %s batch %0d for %s", current.source.name, current.batch,
                        config_text(allowed[k])));
      candidates.push_back(candidate);
    end
    if (candidates.size() > 1)
      open_choices++;
  endfunction

  function automatic void receive_word();
    realtime edge_time;
    Candidate survivors[$];
    string detail, newest_detail;
    edge_time = $realtime + core_period / 2.0;
    progress = 1;
    epoch.word_time.push_back(edge_time);

    // open the next batch
    if (current == null) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected csv word, no batch outstanding: keep %08h last %0d data %s", csv_tkeep,
                       csv_tlast, word_hex(csv_tdata, csv_tkeep)));
        return;
      end
      current = expected.pop_front();
      current_failed = 0;
      received_bytes = 0;
      received_words = 0;
      build_candidates();
    end
    current.word_cycles.push_back(core_cycle + 1);

    // Check against every candidate still open, and report a mismatch against the newest configuration.
    if (!current_failed) begin
      foreach (candidates[k]) begin
        if (word_matches(candidates[k], detail))
          survivors.push_back(candidates[k]);
        else if (k == candidates.size() - 1)
          newest_detail = detail;
      end
      if (survivors.size() == 0) begin
        fail($sformatf("case %s batch %0d word %0d: %s", current.source.name, current.batch, received_words,
                       newest_detail));
        current_failed = 1;
      end
      candidates = survivors;
    end
    received_bytes += 32;
    received_words++;
    words_checked++;

    // close the batch
    if (csv_tlast) begin
      if (batches_in_block > 0)
        batches_in_block--;
      if (current.epoch == epoch)
        epoch.ok_done[current.ok_index] = edge_time;
      if (keep_finished)
        finished.push_back(current);
      batches_checked++;
      current = null;
    end
  endfunction

  function automatic void csv_step();
    csv_tready = next_ready();

    // hold while stalled
    if (stall_check_armed && last_valid && !last_ready && core_rst_n) begin
      if (!csv_tvalid)
        fail("csv_tvalid withdrawn without a transfer");
      else if (csv_tdata != last_data || csv_tkeep != last_keep || csv_tlast != last_last)
        fail($sformatf("csv word changed while stalled: keep %08h last %0d data %s became keep %08h last %0d data %s",
                       last_keep, last_last, word_hex(last_data, last_keep), csv_tkeep, csv_tlast,
                       word_hex(csv_tdata, csv_tkeep)));
    end

    if (csv_tvalid && csv_tready)
      receive_word();

    last_valid = csv_tvalid;
    last_ready = csv_tready;
    last_data = csv_tdata;
    last_keep = csv_tkeep;
    last_last = csv_tlast;
    stall_check_armed = core_rst_n;
  endfunction

  // Column stream

  function automatic void accept_beat();
    realtime edge_time;
    CaseData source;
    int batch;
    edge_time = $realtime + core_period / 2.0;
    source = sending.source;
    batch = sending.batch;
    offer_taken = 1;
    progress = 1;

    // header
    if (beat_index == 0) begin
      batches_started++;
      last_header_time = edge_time;
      epoch_headers++;
      if (batches_in_block == 0)
        busy_since = edge_time;
      batches_in_block++;
      if (source.well_formed(batch)) begin
        Expected record;
        record = new;
        record.source = source;
        record.batch = batch;
        record.header_time = edge_time;
        record.epoch = epoch;
        record.ok_index = epoch_ok_headers++;
        expected.push_back(record);
      end
    end

    // last beat
    if (beat_index == source.batch_beats[batch] - 1) begin
      if (source.well_formed(batch)) begin
        epoch.add_ok(edge_time, source.rows(batch));
      end else begin
        batches_in_block--;
        epoch.drop_accept.push_back(edge_time);
        epoch.last_cause = source.cause(batch);
        if (drop_expect == 0)
          drop_expect = 1;
      end
      batches_ended++;
      sending = null;
    end
    beat_index++;
  endfunction

  function automatic void column_step();
    if (!core_rst_n) begin
      send_queue.delete();
      sending = null;
      col_tvalid = 1'b0;
      offer_taken = 0;
      return;
    end

    if (offer_taken) begin
      col_tvalid = 1'b0;
      offer_taken = 0;
    end

    // Put noise on the data lines while no beat is offered, since the block must ignore them.
    if (!col_tvalid) begin
      for (int k = 0; k < 8; k++)
        col_tdata[32 * k +: 32] = rng.next();
      col_tlast = rng.next() % 2 == 1;
    end

    // present the next beat
    if (!col_tvalid) begin
      if (sending == null && send_queue.size() != 0) begin
        sending = send_queue.pop_front();
        beat_index = 0;
      end
      if (gap_left > 0) begin
        gap_left--;
      end else if (sending != null && !(hold_after_header && beat_index == 1)) begin
        logic [259:0] beat;
        beat = sending.source.beats[sending.source.first_beat[sending.batch] + beat_index];
        col_tdata = beat[255:0];
        col_tlast = beat[256];
        col_tvalid = 1'b1;
        if (gap_percent != 0 && rng.chance(gap_percent, 100))
          gap_left = rng.chance(1, 20) ? rng.range(20, 60) : rng.range(1, 6);
      end
    end

    if (col_tvalid && col_tready)
      accept_beat();
  endfunction

  // Progress watchdog

  function automatic bit traffic_pending();
    return sending != null || send_queue.size() != 0 || expected.size() != 0 || current != null;
  endfunction

  function automatic void watchdog_step();
    if (traffic_pending() && csv_tready && core_rst_n && !progress)
      quiet_cycles++;
    else
      quiet_cycles = 0;
    progress = 0;
    if (quiet_cycles > HANG_CYCLES)
      fatal($sformatf("no progress for %0d core cycles with csv_tready high: %0d batches queued, %0d awaited",
                      HANG_CYCLES, send_queue.size() + (sending != null), expected.size() + (current != null)));
  endfunction

  always @(negedge core_clk) begin
    handshake_check(1'b0);
    core_reset_step();
    csv_step();
    column_step();
    watchdog_step();
  end

  initial begin
    #(RUN_LIMIT);
    fatal($sformatf("run time limit of %0.0f ns reached", RUN_LIMIT));
  end

  // AHB-Lite master

  bit     hresetn_sampled = 0;
  longint hclk_cycle = 0;
  bit     last_hreadyout = 1;
  bit     last_hresp = 0;
  int     wait_streak = 0;

  always @(posedge hclk) begin
    hclk_cycle++;
    hresetn_sampled = hresetn;
  end

  // Response rules on every hclk cycle
  always @(negedge hclk) begin
    if (!hresetn_sampled) begin
      if (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 0)
        fail($sformatf("AHB outputs during hresetn: hreadyout %0d hresp %0d hrdata %08h", ahb_hreadyout, ahb_hresp,
                       ahb_hrdata));
      wait_streak = 0;
    end else begin
      if (last_hresp && !last_hreadyout && !(ahb_hresp && ahb_hreadyout))
        fail("ERROR response not completed in its second cycle");
      if (ahb_hresp && ahb_hreadyout && !(last_hresp && !last_hreadyout))
        fail("ERROR response without its first cycle");
      wait_streak = ahb_hreadyout ? 0 : wait_streak + 1;
      if (wait_streak > 2)
        fail($sformatf("ahb_hreadyout low for %0d cycles", wait_streak));
    end
    last_hreadyout = ahb_hreadyout;
    last_hresp = ahb_hresp;
  end

  function automatic void drive_address(AhbItem item);
    ahb_hsel = item.select;
    ahb_haddr = item.address;
    ahb_htrans = item.trans;
    ahb_hwrite = item.write;
    ahb_hsize = item.size;
  endfunction

  // Idle cycles carry random address controls, which the slave must ignore
  function automatic void drive_idle();
    logic [31:0] noise;
    noise = rng.next();
    ahb_hsel = 1'b0;
    ahb_htrans = noise[1] ? 2'd0 : noise[3:2];
    ahb_haddr = {noise[15:6], 2'b00};
    ahb_hwrite = noise[6];
    ahb_hsize = noise[18:16];
  endfunction

  function automatic bit in_core_reset_window(realtime address_time, realtime end_time);
    return core_assert_time <= end_time &&
           (!core_rst_n || address_time <= core_release_time + 2 * crossing_bound() + crossing_slack());
  endfunction

  function automatic bit in_ahb_reset_window(realtime address_time, realtime end_time);
    return ahb_assert_time <= end_time &&
           (!hresetn || address_time <= ahb_release_time + 2 * crossing_bound() + crossing_slack());
  endfunction

  // A counter read must be a value that the counter held within the snapshot age
  function automatic void check_counter(AhbItem item);
    realtime window_start;
    bit accepted;
    window_start = item.address_time - crossing_bound() - crossing_slack();
    accepted = epoch.holds(item.address, item.rdata, window_start, item.end_time - snapshot_minimum());
    if (!accepted && in_core_reset_window(item.address_time, item.end_time))
      accepted = item.rdata == 0 || previous_epoch.holds(item.address, item.rdata, window_start, NEVER);
    if (!accepted && in_ahb_reset_window(item.address_time, item.end_time))
      accepted = item.rdata == 0;
    if (!accepted)
      fail($sformatf("counter at 0x%03h read %0d, not a value held within the snapshot ages (now %s)", item.address,
                     item.rdata, epoch.totals()));
  endfunction

  // IDLE may only come from a snapshot taken while the block could have been idle. The block
  // counts as busy from four core cycles after a header that found it empty, until the last
  // batch in it is done.
  function automatic void check_idle(AhbItem item);
    realtime window_start;
    if (!item.rdata[1] || batches_in_block == 0 || !core_rst_n)
      return;
    window_start = item.address_time - crossing_bound() - crossing_slack();
    if (window_start > busy_since + 4 * core_period)
      fail($sformatf("STATUS read %08h with IDLE set, %0d batches in the block since %0.1f ns", item.rdata,
                     batches_in_block, busy_since));
  endfunction

  function automatic void check_read(AhbItem item);
    logic [31:0] value;
    value = item.rdata;
    case (item.address)
      ADDR_CTRL:
        if (value != {30'd0, reg_ctrl})
          fail($sformatf("CTRL read %08h, expected %08h", value, {30'd0, reg_ctrl}));
      ADDR_DELIM:
        if (value != {24'd0, reg_delim})
          fail($sformatf("DELIM read %08h, expected %08h", value, {24'd0, reg_delim}));
      ADDR_STATUS: begin
        if (value[31:2] != 0)
          fail($sformatf("STATUS read %08h, bits above 1 set", value));
        check_idle(item);
      end
      ADDR_ERROR:
        if (value[31:7] != 0 || value[3:1] != 0)
          fail($sformatf("ERROR read %08h, bits outside DROP and CAUSE set", value));
      ADDR_BATCHES, ADDR_DROPPED, ADDR_ROWS, ADDR_WORDS:
        check_counter(item);
      ADDR_INFO: begin
        if (value[31:16] != 16'h5246 || value[15:4] != 0 || value[3:0] < 1 || value[3:0] > 3)
          fail($sformatf("INFO read %08h, expected 0x5246000N with N from 1 to 3", value));
        if (lanes != 0 && value[3:0] != lanes)
          fail($sformatf("INFO lanes changed from %0d to %0d", lanes, value[3:0]));
        lanes = value[3:0];
      end
      default:
        if (value != 0)
          fail($sformatf("unmapped address 0x%03h read %08h", item.address, value));
    endcase
  endfunction

  function automatic void apply_write(AhbItem item);
    case (item.address)
      ADDR_CTRL: begin
        reg_ctrl = item.wdata[1:0];
        push_config_event(item.end_time, item.end_time + crossing_bound() + 2 * core_period);
      end
      ADDR_DELIM: begin
        reg_delim = item.wdata[7:0];
        push_config_event(item.end_time, item.end_time + crossing_bound() + 2 * core_period);
      end
      ADDR_ERROR:
        if (item.wdata[0])
          drop_expect = 0;
      default: ;
    endcase
  endfunction

  function automatic void complete_item(AhbItem item);
    string name;
    item.done = 1;
    item.rdata = ahb_hrdata;
    item.resp = ahb_hresp;
    item.end_time = $realtime + hclk_period / 2.0;
    name = $sformatf("0x%03h htrans %0d hsize %0d hsel %0d", item.address, item.trans, item.size, item.select);
    if (item.write)
      name = {"write ", name};
    else
      name = {"read ", name};

    // response timing
    if (!item.transfer()) begin
      if (item.waits != 0 || item.resp)
        fail($sformatf("%s: %0d wait states, hresp %0d, expected none and OKAY", name, item.waits, item.resp));
      return;
    end
    if (item.size != 3'd2) begin
      if (!item.resp || !item.error_first || item.waits != 1)
        fail($sformatf("%s: expected a two-cycle ERROR, got %0d wait states, hresp %0d, first cycle ERROR %0d",
                       name, item.waits, item.resp, item.error_first));
      return;
    end
    if (item.resp)
      fail($sformatf("%s: ERROR response to a word transfer", name));
    if (item.write) begin
      if (item.waits != 0)
        fail($sformatf("%s: %0d wait states, expected none", name, item.waits));
      apply_write(item);
      return;
    end
    if (item.after_error_write ? (item.waits < 1 || item.waits > 2) : item.waits != (item.after_write ? 2 : 1))
      fail($sformatf("%s: %0d wait states, expected %0d", name, item.waits, item.after_write ? 2 : 1));
    check_read(item);
  endfunction

  // Serve queued transfer groups back to back; a reset aborts what is not yet complete
  task automatic serve_group(AhbGroup group);
    AhbItem data_item, address_item, taken;
    int next, idle_left, stall_left_bus;
    next = 0;
    data_item = null;
    address_item = null;
    idle_left = 0;
    stall_left_bus = 0;

    forever begin
      if (!hresetn) begin
        if (data_item != null)
          data_item.aborted = 1;
        if (address_item != null)
          address_item.aborted = 1;
        for (int k = next; k < group.items.size(); k++)
          group.items[k].aborted = 1;
        drive_idle();
        bus_stall = 1'b0;
        break;
      end

      // data phase
      if (data_item != null) begin
        ahb_hwdata = data_item.write ? data_item.wdata : rng.next();
        if (ahb_hreadyout) begin
          complete_item(data_item);
        end else begin
          data_item.waits++;
          if (ahb_hresp)
            data_item.error_first = 1;
          if (data_item.waits > 8) begin
            fail($sformatf("transfer to 0x%03h never completed", data_item.address));
            data_item.aborted = 1;
            drive_idle();
            break;
          end
        end
      end else if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("hreadyout %0d hresp %0d with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
      end

      // address phase
      if (address_item == null && next < group.items.size()) begin
        address_item = group.items[next];
        next++;
        idle_left = address_item.idle_before;
        stall_left_bus = address_item.stall;
      end
      taken = null;
      if (address_item != null && idle_left == 0 && !(stall_left_bus > 0 && data_item != null)) begin
        drive_address(address_item);
        bus_stall = stall_left_bus > 0;
        if (stall_left_bus > 0)
          stall_left_bus--;
        else if (ahb_hreadyout) begin
          taken = address_item;
          address_item = null;
        end
      end else begin
        drive_idle();
        bus_stall = 1'b0;
        if (idle_left > 0)
          idle_left--;
      end

      // hand over to the data phase
      if (data_item == null || ahb_hreadyout) begin
        if (taken != null) begin
          taken.address_time = $realtime + hclk_period / 2.0;
          taken.after_write = data_item != null && data_item.transfer() && data_item.write && data_item.size == 3'd2;
          taken.after_error_write = data_item != null && data_item.transfer() && data_item.write && data_item.size != 3'd2;
        end
        data_item = taken;
      end
      if (data_item == null && address_item == null && next >= group.items.size())
        break;
      @(negedge hclk);
    end
    group.done = 1;
  endtask

  AhbGroup bus_requests[$];

  initial begin
    forever begin
      @(negedge hclk);
      if (bus_requests.size() != 0) begin
        serve_group(bus_requests[0]);
        void'(bus_requests.pop_front());
      end
    end
  end

  task automatic ahb_run(AhbItem items[$]);
    AhbGroup group;
    group = new;
    group.items = items;
    bus_requests.push_back(group);
    while (!group.done)
      @(negedge hclk);
  endtask

  function automatic AhbItem make_item(logic write, logic [11:0] address, logic [31:0] data = 0);
    AhbItem item;
    item = new;
    item.write = write;
    item.address = address;
    item.wdata = data;
    return item;
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    AhbItem items[$];
    items.push_back(make_item(1'b1, address, data));
    ahb_run(items);
    if (items[0].aborted)
      fail($sformatf("write to 0x%03h aborted by reset", address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    AhbItem items[$];
    items.push_back(make_item(1'b0, address));
    ahb_run(items);
    if (items[0].aborted)
      fail($sformatf("read of 0x%03h aborted by reset", address));
    data = items[0].rdata;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data != value)
      fail($sformatf("%s: register 0x%03h read %08h, expected %08h", what, address, data, value));
  endtask

  // Reset sequences

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_assert_time = $realtime;
    reset_edges = 0;
    flush_done = 0;
    stall_check_armed = 0;
    if (epoch.drop_accept.size() != 0)
      drop_expect = 2;
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    release_edges = 0;
    extend_config_events(core_assert_time, core_release_time);
  endtask

  // Assert the core reset between edges and hold it for a whole number of periods
  task automatic core_reset_pulse(int cycles);
    core_reset_assert();
    #(cycles * core_period);
    core_reset_release();
  endtask

  task automatic ahb_reset_assert();
    @(posedge hclk);
    #(hclk_period / 4.0);
    hresetn = 1'b0;
    ahb_assert_time = $realtime;
    reg_ctrl = 2'b01;
    reg_delim = 8'h2C;
    if (epoch.drop_accept.size() != 0 &&
        epoch.drop_accept[epoch.drop_accept.size() - 1] > $realtime - 2 * crossing_bound() - 500 * core_period)
      drop_expect = 2;
    else
      drop_expect = 0;
    push_config_event($realtime, NEVER);
  endtask

  // The release is placed after an hclk edge, so the next edge is the first one out of reset.
  task automatic ahb_reset_release();
    hresetn = 1'b1;
    ahb_release_time = $realtime;
    extend_config_events(ahb_assert_time, ahb_release_time);
  endtask

  task automatic ahb_reset_pulse(int cycles);
    ahb_reset_assert();
    repeat (cycles)
      @(posedge hclk);
    #(hclk_period / 4.0);
    ahb_reset_release();
  endtask

  // Smallest hresetn length that covers both of its minimums
  function automatic int ahb_reset_minimum();
    int cycles;
    cycles = 4;
    while (cycles * hclk_period < 16 * core_period)
      cycles++;
    return cycles;
  endfunction

  function automatic int core_reset_minimum();
    int cycles;
    cycles = 16;
    while (cycles * core_period < 4 * hclk_period)
      cycles++;
    return cycles;
  endfunction

  task automatic power_on(bit release_core);
    config_event_t initial_config;
    initial_config.from_time = 0.0;
    initial_config.by_time = 0.0;
    initial_config.cfg = RESET_CONFIG;
    config_log.push_back(initial_config);
    core_reset_assert();
    hresetn = 1'b0;
    repeat (24)
      @(negedge core_clk);
    ahb_reset_assert();
    repeat (8)
      @(posedge hclk);
    #(hclk_period / 4.0);
    ahb_reset_release();
    if (release_core) begin
      @(posedge core_clk);
      #(0.3 * core_period);
      core_reset_release();
      wait_ready();
    end
  endtask

  // Wait for col_tready after a core reset, within its bound
  task automatic wait_ready();
    realtime limit;
    limit = core_release_time + 6 * core_period + crossing_bound() + crossing_slack();
    while (!col_tready) begin
      @(negedge core_clk);
      if ($realtime > limit && !col_tready) begin
        fail($sformatf("col_tready still low %0.1f ns after core reset release", $realtime - core_release_time));
        break;
      end
    end
  endtask

  // Traffic helpers

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(negedge core_clk);
  endtask

  task automatic wait_crossing();
    #(crossing_bound() + crossing_slack());
    @(negedge core_clk);
  endtask

  task automatic set_config(config_t value);
    AhbItem items[$];
    items.push_back(make_item(1'b1, ADDR_CTRL, {30'd0, value.crlf, value.enable}));
    items.push_back(make_item(1'b1, ADDR_DELIM, {24'd0, value.delim}));
    ahb_run(items);
    wait_crossing();
  endtask

  task automatic send_batches(CaseData source, int first, int count);
    for (int b = first; b < first + count && b < source.batches(); b++) begin
      BatchRef item;
      item = new(source, b);
      send_queue.push_back(item);
    end
  endtask

  task automatic send_case(CaseData source);
    send_batches(source, 0, source.batches());
  endtask

  task automatic wait_drained(string label);
    realtime start;
    start = $realtime;
    while (traffic_pending())
      @(negedge core_clk);
    note($sformatf("%s: drained after %0.0f ns, %0d batches and %0d words checked so far", label,
                   $realtime - start, batches_checked, words_checked));
  endtask

  // Compare the counters, STATUS and ERROR with the bench's own totals once the block is quiet
  task automatic check_totals(string label);
    logic [11:0] addresses[5] = '{ADDR_BATCHES, ADDR_DROPPED, ADDR_ROWS, ADDR_WORDS, ADDR_STATUS};
    string names[5] = '{"BATCHES", "DROPPED", "ROWS", "WORDS", "STATUS"};
    logic [31:0] values[5];
    logic [31:0] value;
    values[0] = epoch.ok_accept.size();
    values[1] = epoch.drop_accept.size();
    values[2] = 32'(epoch.row_sum[epoch.row_sum.size() - 1]);
    values[3] = epoch.word_time.size();
    values[4] = 32'h3;
    wait_crossing();
    foreach (addresses[k])
      expect_register(addresses[k], values[k], {label, " ", names[k]});
    read_register(ADDR_ERROR, value);
    if (int'(value[6:4]) != epoch.last_cause)
      fail($sformatf("%s: ERROR.CAUSE %0d, expected %0d", label, value[6:4], epoch.last_cause));
    if (drop_expect != 2 && int'(value[0]) != drop_expect)
      fail($sformatf("%s: ERROR.DROP %0d, expected %0d", label, value[0], drop_expect));
    note($sformatf("%s: counters %s", label, epoch.totals()));
  endtask

  // Compare the totals with the model's counts; WORDS only where every batch kept the case's configuration
  task automatic check_counts(string label, logic [31:0] counts[5], bit compare_words);
    if (epoch.ok_accept.size() != counts[0] || epoch.drop_accept.size() != counts[1] ||
        epoch.row_sum[epoch.row_sum.size() - 1] != longint'(counts[2]) || epoch.last_cause != counts[4] ||
        (compare_words && epoch.word_time.size() != counts[3]))
      fail($sformatf("%s: counters %s, model counts BATCHES %0d DROPPED %0d ROWS %0d WORDS %0d CAUSE %0d",
                     label, epoch.totals(), counts[0], counts[1], counts[2], counts[3], counts[4]));
  endtask

  task automatic run_case(CaseData source);
    if (register_config() != source.cfg)
      set_config(source.cfg);
    send_case(source);
    wait_drained(source.name);
  endtask

  function automatic config_t other_config(config_t value);
    config_t result;
    result.enable = 1'b1;
    result.crlf = !value.crlf;
    result.delim = ~value.delim;
    if (result.delim == 8'h0A || result.delim == 8'h0D || result.delim == 8'h22)
      result.delim = 8'h7C;
    return result;
  endfunction

  // Runs

  task automatic run_formatting(string name);
    CaseData source;
    source = load_case(name);
    power_on(1);
    run_case(source);
    check_totals(name);
    check_counts(name, source.counts, 1'b1);
  endtask

  task automatic run_malformed();
    CaseData source;
    logic [31:0] cause_bits;
    source = load_case("malformed");
    power_on(1);
    run_case(source);
    check_totals("malformed");
    check_counts("malformed", source.counts, 1'b1);
    if (source.counts[1] == 0)
      fail("malformed case drops no batch");

    // clear DROP by writing one
    cause_bits = {25'd0, source.counts[4][2:0], 4'd0};
    expect_register(ADDR_ERROR, cause_bits | 32'h1, "ERROR after the case");
    write_register(ADDR_ERROR, 32'h0);
    expect_register(ADDR_ERROR, cause_bits | 32'h1, "ERROR after writing 0");
    write_register(ADDR_ERROR, 32'h70);
    expect_register(ADDR_ERROR, cause_bits | 32'h1, "ERROR after writing CAUSE bits");
    write_register(ADDR_ERROR, 32'h1);
    expect_register(ADDR_ERROR, cause_bits, "ERROR after writing 1 to DROP");
    wait_crossing();
    expect_register(ADDR_ERROR, cause_bits, "ERROR one snapshot after clearing DROP");
    note("malformed: DROP set, CAUSE held and DROP cleared by writing 1");
  endtask

  task automatic run_workload();
    CaseData source;
    Expected record;
    logic [31:0] info;
    text_t text;
    int row_end[$];
    int first, last, rows, reads;
    bit streamed;
    longint start_cycle, end_cycle;
    source = load_case("workload");
    power_on(1);
    read_register(ADDR_INFO, info);
    keep_finished = 1;
    streamed = 0;
    reads = 0;

    // Read WORDS back to back while the words leave at full rate, so that the least snapshot age
    // is checked against a count that moves every cycle.
    fork
      begin
        run_case(source);
        streamed = 1;
      end
      begin
        AhbItem items[$];
        while (!streamed) begin
          items.delete();
          items.push_back(make_item(1'b0, ADDR_WORDS));
          items.push_back(make_item(1'b0, ADDR_WORDS));
          ahb_run(items);
          reads += 2;
        end
      end
    join
    note($sformatf("workload: %0d WORDS reads while streaming", reads));
    check_totals("workload");
    check_counts("workload", source.counts, 1'b1);

    // measure from the end of the second batch's first row
    if (finished.size() < 4)
      fatal($sformatf("workload has %0d batches, too few for a steady-state figure", finished.size()));
    first = 1;
    last = finished.size() - 2 < 14 ? finished.size() - 2 : 14;
    record = finished[first];
    if (!record.source.rebuild(record.batch, record.source.cfg, text, row_end))
      fatal("cannot find the row ends of the workload text");
    start_cycle = record.word_cycles[row_end[0] / 32];
    end_cycle = finished[last].word_cycles[finished[last].word_cycles.size() - 1];
    foreach (finished[k])
      note($sformatf("workload batch %0d: %0d rows, %0d words from cycle %0d to %0d", k + 1,
                     finished[k].source.rows(finished[k].batch), finished[k].word_cycles.size(),
                     finished[k].word_cycles[0], finished[k].word_cycles[finished[k].word_cycles.size() - 1]));
    rows = record.source.rows(record.batch) - 1;
    for (int k = first + 1; k <= last; k++)
      rows += finished[k].source.rows(finished[k].batch);
    note($sformatf("workload: %0d rows in %0d core cycles, batches %0d to %0d", rows, end_cycle - start_cycle,
                   first + 1, last + 1));
    $display("FIGURE row_cycles %0.3f", real'(end_cycle - start_cycle) / real'(rows));
    $display("FIGURE lanes %0d", info[3:0]);
  endtask

  // Add a case's counts to a running total
  function automatic void add_counts(ref logic [31:0] total[5], input logic [31:0] counts[5]);
    for (int k = 0; k < 4; k++)
      total[k] += counts[k];
    if (counts[1] != 0)
      total[4] = counts[4];
  endfunction

  task automatic run_stalls();
    string names[3] = '{"random", "review_r2", "review_r3"};
    logic [31:0] total[5] = '{0, 0, 0, 0, 0};
    power_on(1);
    ready_mode = READY_RANDOM;
    gap_percent = 20;
    foreach (names[k]) begin
      CaseData source;
      source = load_case(names[k]);
      run_case(source);
      add_counts(total, source.counts);
      check_totals({"stalls ", names[k]});
    end
    check_counts("stalls", total, 1'b1);
  endtask

  // Send a case with a configuration written between batches
  task automatic run_switching(CaseData source);
    config_t choices[3];
    choices[0] = source.cfg;
    choices[1] = other_config(source.cfg);
    choices[2] = RESET_CONFIG;
    for (int b = 0; b < source.batches(); b++) begin
      config_t wanted;
      wanted = choices[b % 3];
      if (register_config() != wanted) begin
        while (sending != null || send_queue.size() != 0)
          @(negedge core_clk);
        set_config(wanted);
      end
      send_batches(source, b, 1);
    end
    wait_drained({source.name, " with configuration changes"});
  endtask

  task automatic run_review();
    CaseData source;
    logic [31:0] total[5] = '{0, 0, 0, 0, 0};
    int held, ended;
    power_on(1);

    // two batches queue behind a stalled CSV port
    source = load_case("review_r2");
    set_config(source.cfg);
    ready_mode = READY_LOW;
    ended = batches_ended;
    send_case(source);
    held = 0;
    while (held < 100 || (batches_ended < ended + 2 && held < 5000 && (sending != null || send_queue.size() != 0))) begin
      @(negedge core_clk);
      held++;
    end
    wait_core(100);
    note($sformatf("review_r2: csv_tready held low %0d cycles, %0d batches received", held + 100,
                   batches_ended - ended));
    ready_mode = READY_HIGH;
    wait_drained("review_r2");
    add_counts(total, source.counts);
    check_totals("review_r2");
    check_counts("review_r2", total, 1'b1);

    // long stalls
    ready_mode = READY_STALLS;
    gap_percent = 10;
    source = load_case("review_r3");
    run_case(source);
    add_counts(total, source.counts);

    // batch boundaries and set reuse
    ready_mode = READY_RANDOM;
    source = load_case("review_r4");
    run_case(source);
    add_counts(total, source.counts);
    source = load_case("reuse_r14");
    run_case(source);
    add_counts(total, source.counts);
    check_counts("review before crlf", total, 1'b1);

    // configuration written between batches
    source = load_case("crlf");
    run_switching(source);
    add_counts(total, source.counts);
    check_totals("review");
    check_counts("review", total, 1'b0);
  endtask

  // Assert the core reset between edges, release it just before a falling edge and queue the next case
  task automatic reset_core_mid_traffic(string label, CaseData next);
    logic [31:0] value;
    @(negedge core_clk);
    #(0.2 * core_period);
    note($sformatf("%s: core reset with col_tvalid %0d col_tready %0d csv_tvalid %0d csv_tready %0d", label,
                   col_tvalid, col_tready, csv_tvalid, csv_tready));
    core_reset_assert();
    read_register(ADDR_BATCHES, value);
    repeat (20)
      @(posedge core_clk);
    #(0.4 * core_period);
    core_reset_release();
    send_case(next);
    wait_ready();
    note($sformatf("%s: col_tready rose %0.1f ns after release", label, $realtime - core_release_time));
  endtask

  task automatic run_core_reset();
    CaseData first, second, third;
    int limit;
    first = load_case("random");
    second = load_case("strings");
    third = load_case("nulls");
    power_on(1);
    ready_mode = READY_RANDOM;
    gap_percent = 10;

    // reset while both streams move
    set_config(first.cfg);
    send_case(first);
    while (epoch.word_time.size() < first.counts[3] / 3 && traffic_pending())
      @(negedge core_clk);
    if (!traffic_pending())
      note("random case finished before the first core reset");
    if (register_config() != second.cfg)
      set_config(second.cfg);
    reset_core_mid_traffic("first reset", second);

    // reset with a word held on a stalled CSV port
    while (epoch.word_time.size() < second.counts[3] / 3 && traffic_pending())
      @(negedge core_clk);
    ready_mode = READY_LOW;
    limit = 0;
    while (!csv_tvalid && limit < 5000) begin
      @(negedge core_clk);
      limit++;
    end
    if (!csv_tvalid)
      fail("no csv word waiting before the second core reset");
    wait_core(3);
    if (register_config() != third.cfg)
      set_config(third.cfg);
    if (!csv_tvalid || csv_tready)
      fail("csv_tvalid not high with csv_tready low at the second core reset");
    reset_core_mid_traffic("second reset", third);
    ready_mode = READY_RANDOM;

    // a whole case from the cleared counters
    wait_drained("nulls after core reset");
    check_totals("core_reset");
    check_counts("core_reset", third.counts, 1'b1);
  endtask

  task automatic run_ahb_reset();
    CaseData source;
    AhbItem items[$];
    config_t alternate;
    logic [31:0] value;
    source = load_case("random");
    power_on(1);
    alternate = other_config(source.cfg);
    if (alternate == RESET_CONFIG)
      alternate.delim = 8'h7C;
    set_config(alternate);
    ready_mode = READY_RANDOM;
    gap_percent = 10;
    send_case(source);

    // first reset, then a write and read-back in the first cycle after release
    while (epoch.word_time.size() < source.counts[3] / 4 && traffic_pending())
      @(negedge core_clk);
    note("hresetn asserted for 8 hclk cycles");
    ahb_reset_pulse(8);
    items.push_back(make_item(1'b1, ADDR_CTRL, 32'h3));
    items.push_back(make_item(1'b0, ADDR_CTRL));
    ahb_run(items);
    if (!items[0].done || !items[1].done)
      fail("transfer in the first cycle after hresetn not completed");
    else if (items[0].address_time > ahb_release_time + hclk_period)
      fail("first transfer after hresetn not taken in the first cycle");
    else
      note($sformatf("write and read-back after hresetn: CTRL %08h, %0d wait states", items[1].rdata,
                     items[1].waits));
    read_register(ADDR_DELIM, value);
    read_register(ADDR_ERROR, value);
    note($sformatf("ERROR %08h after the first hresetn, DROP expected %0s", value, drop_text()));
    if (drop_expect == 0 && value[0])
      fail("ERROR.DROP set after hresetn with no batch dropped since");

    // second reset at the minimum length, registers back to reset values
    while (epoch.word_time.size() < source.counts[3] / 2 && traffic_pending())
      @(negedge core_clk);
    note($sformatf("hresetn asserted for %0d hclk cycles", ahb_reset_minimum()));
    ahb_reset_pulse(ahb_reset_minimum());
    expect_register(ADDR_CTRL, 32'h1, "CTRL after hresetn");
    expect_register(ADDR_DELIM, 32'h2C, "DELIM after hresetn");
    read_register(ADDR_ERROR, value);
    note($sformatf("ERROR %08h after the second hresetn, DROP expected %0s", value, drop_text()));
    if (drop_expect == 0 && value[0])
      fail("ERROR.DROP set after hresetn with no batch dropped since");
    read_register(ADDR_STATUS, value);
    read_register(ADDR_WORDS, value);

    wait_drained("random across hresetn");
    check_totals("ahb_reset");
    check_counts("ahb_reset", source.counts, 1'b0);
  endtask

  // One reset at its minimum length against a configuration write and live counters
  task automatic reset_trial(int kind, int step, ref BatchRef pool[$]);
    string kinds[3] = '{"core", "ahb", "both"};
    config_t target;
    bit trial_done;
    int polls;
    target = other_config(register_config());
    for (int k = 0; k < 6; k++)
      send_queue.push_back(pool[rng.range(0, pool.size() - 1)]);
    trial_done = 0;
    polls = 0;

    fork
      begin
        repeat (step)
          @(negedge core_clk);
        #((0.05 + 0.4 * real'(rng.range(0, 1000)) / 1000.0) * core_period);
        case (kind)
          0: core_reset_pulse(core_reset_minimum());
          1: ahb_reset_pulse(ahb_reset_minimum());
          default:
            fork
              core_reset_pulse(core_reset_minimum());
              ahb_reset_pulse(ahb_reset_minimum());
            join
        endcase
        for (int k = 0; k < 3; k++)
          send_queue.push_back(pool[rng.range(0, pool.size() - 1)]);
        if (kind != 1)
          wait_ready();
        trial_done = 1;
      end
      begin
        AhbItem items[$];
        repeat (8)
          @(negedge core_clk);
        items.push_back(make_item(1'b1, ADDR_CTRL, {30'd0, target.crlf, target.enable}));
        items.push_back(make_item(1'b1, ADDR_DELIM, {24'd0, target.delim}));
        ahb_run(items);
        while (!trial_done) begin
          items.delete();
          items.push_back(make_item(1'b0, ADDR_WORDS));
          items.push_back(make_item(1'b0, ADDR_BATCHES));
          items.push_back(make_item(1'b0, ADDR_ROWS));
          items.push_back(make_item(1'b0, ADDR_DROPPED));
          ahb_run(items);
          polls++;
        end
      end
    join

    wait_drained($sformatf("reset_min %s reset %0d cycles from the write, %0d counter polls", kinds[kind],
                           step - 8, polls));
    check_totals($sformatf("reset_min %s %0d", kinds[kind], step));
    expect_register(ADDR_CTRL, {30'd0, reg_ctrl}, "CTRL after the trial");
    expect_register(ADDR_DELIM, {24'd0, reg_delim}, "DELIM after the trial");
  endtask

  task automatic run_reset_min();
    string names[5] = '{"types", "strings", "nulls", "shapes", "random"};
    BatchRef pool[$];
    foreach (names[n]) begin
      CaseData source;
      text_t text;
      int row_end[$];
      source = load_case(names[n]);
      for (int b = 0; b < source.batches(); b++) begin
        BatchRef item;
        if (!source.well_formed(b) || source.columns(b) < 2 || source.batch_words[b] > 8)
          continue;
        if (!source.rebuild(b, other_config(source.cfg), text, row_end))
          continue;
        item = new(source, b);
        pool.push_back(item);
      end
    end
    if (pool.size() == 0)
      fatal("no small batch of two or more columns for the reset trials");
    note($sformatf("reset_min: %0d small batches, core reset %0d core cycles, hresetn %0d hclk cycles",
                   pool.size(), core_reset_minimum(), ahb_reset_minimum()));
    power_on(1);
    ready_mode = READY_RANDOM;
    gap_percent = 10;
    for (int pass = 0; pass < 2; pass++)
      for (int kind = 0; kind < 3; kind++)
        for (int step = 0; step < 40; step++)
          reset_trial(kind, step, pool);
  endtask

  function automatic AhbItem make_transfer(logic write, logic [11:0] address, logic [31:0] data, logic [1:0] trans,
                                           logic [2:0] size, logic select, int idle_before, int stall);
    AhbItem item;
    item = make_item(write, address, data);
    item.trans = trans;
    item.size = size;
    item.select = select;
    item.idle_before = idle_before;
    item.stall = stall;
    return item;
  endfunction

  // A batch of one numeric field leaves the block waiting on a numeric lane alone for a few
  // cycles. Each trial holds the batch after its header for longer than the snapshot age, and
  // steps the hold by one cycle so that the snapshots fall at every phase of that wait.
  task automatic run_idle_trials(CaseData source);
    bit trials_done;
    int batch, reads, started;

    // pick the batch
    batch = -1;
    for (int b = source.batches() - 1; b >= 0; b--)
      if (source.well_formed(b) && source.rows(b) == 1 && source.columns(b) == 1 &&
          source.beat(b, 0)[66:64] != 3'd4)
        batch = b;
    if (batch < 0)
      fatal($sformatf("case %s has no batch of one numeric field", source.name));
    if (register_config() != source.cfg)
      set_config(source.cfg);
    note($sformatf("regs: STATUS.IDLE trials with %s batch %0d, last word held %0d cycles", source.name, batch,
                   hold_cycles));
    ready_mode = READY_HOLD_LAST;
    trials_done = 0;
    reads = 0;

    fork
      // send the trials
      begin
        for (int step = 0; step < 20; step++) begin
          hold_after_header = 1;
          started = batches_started;
          send_batches(source, batch, 1);
          while (batches_started == started)
            @(negedge core_clk);
          wait_core(120 + step);
          hold_after_header = 0;
          while (traffic_pending())
            @(negedge core_clk);
        end
        trials_done = 1;
      end

      // read STATUS back to back
      begin
        AhbItem items[$];
        while (!trials_done) begin
          items.delete();
          items.push_back(make_item(1'b0, ADDR_STATUS));
          items.push_back(make_item(1'b0, ADDR_STATUS));
          ahb_run(items);
          reads += 2;
        end
      end
    join

    ready_mode = READY_HIGH;
    note($sformatf("regs: 20 STATUS.IDLE trials done, %0d STATUS reads", reads));
  endtask

  task automatic run_regs();
    CaseData bad, plain;
    AhbItem items[$];
    logic [31:0] value, info;
    logic [11:0] read_only[6] = '{ADDR_STATUS, ADDR_BATCHES, ADDR_DROPPED, ADDR_ROWS, ADDR_WORDS, ADDR_INFO};
    logic [11:0] unmapped[11] = '{12'h024, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h0FC, 12'h100, 12'h400,
                                  12'h404, 12'h800, 12'hFFC};
    int first_drop, first_ok, started, ended;
    bad = load_case("malformed");
    plain = load_case("types");

    // reset values, core still in reset
    power_on(0);
    expect_register(ADDR_CTRL, 32'h1, "CTRL reset value");
    expect_register(ADDR_DELIM, 32'h2C, "DELIM reset value");
    expect_register(ADDR_STATUS, 32'h0, "STATUS with the core in reset");
    expect_register(ADDR_ERROR, 32'h0, "ERROR reset value");
    expect_register(ADDR_BATCHES, 32'h0, "BATCHES reset value");
    expect_register(ADDR_DROPPED, 32'h0, "DROPPED reset value");
    expect_register(ADDR_ROWS, 32'h0, "ROWS reset value");
    expect_register(ADDR_WORDS, 32'h0, "WORDS reset value");
    read_register(ADDR_INFO, info);
    note($sformatf("regs: INFO %08h", info));
    @(posedge core_clk);
    #(0.3 * core_period);
    core_reset_release();
    wait_ready();
    wait_crossing();
    expect_register(ADDR_STATUS, 32'h3, "STATUS once configured");

    // RW fields
    write_register(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'h3, "CTRL after writing ones");
    write_register(ADDR_CTRL, 32'h1);
    write_register(ADDR_DELIM, 32'hA5A5_A53B);
    expect_register(ADDR_DELIM, 32'h3B, "DELIM after writing 0xA5A5A53B");
    write_register(ADDR_DELIM, 32'h2C);

    // RO registers and CAUSE ignore writes
    foreach (read_only[k])
      write_register(read_only[k], 32'hFFFF_FFFF);
    write_register(ADDR_ERROR, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'h3, "STATUS after a write");
    expect_register(ADDR_ERROR, 32'h0, "ERROR after writing ones");
    expect_register(ADDR_BATCHES, 32'h0, "BATCHES after a write");
    expect_register(ADDR_WORDS, 32'h0, "WORDS after a write");
    expect_register(ADDR_INFO, info, "INFO after a write");

    // unmapped addresses
    foreach (unmapped[k])
      write_register(unmapped[k], 32'hFFFF_FFFF);
    foreach (unmapped[k])
      expect_register(unmapped[k], 32'h0, "unmapped address");
    expect_register(ADDR_CTRL, 32'h1, "CTRL after unmapped writes");
    expect_register(ADDR_DELIM, 32'h2C, "DELIM after unmapped writes");
    note("regs: reset values, RW, RO and unmapped addresses checked");

    // IDLE, BUSY and deselected transfers take no effect
    items.delete();
    items.push_back(make_transfer(1'b1, ADDR_DELIM, 32'h11, 2'd0, 3'd2, 1'b1, 0, 0));
    items.push_back(make_transfer(1'b1, ADDR_DELIM, 32'h22, 2'd1, 3'd2, 1'b1, 0, 0));
    items.push_back(make_transfer(1'b1, ADDR_DELIM, 32'h33, 2'd2, 3'd2, 1'b0, 0, 0));
    items.push_back(make_transfer(1'b0, ADDR_DELIM, 32'h0, 2'd2, 3'd2, 1'b1, 0, 0));
    ahb_run(items);

    // back-to-back transfers, read after write
    items.delete();
    items.push_back(make_item(1'b1, ADDR_CTRL, 32'h3));
    items.push_back(make_item(1'b0, ADDR_CTRL));
    items.push_back(make_item(1'b0, ADDR_DELIM));
    items.push_back(make_item(1'b1, ADDR_DELIM, 32'h3B));
    items.push_back(make_item(1'b1, ADDR_CTRL, 32'h1));
    items.push_back(make_item(1'b0, ADDR_DELIM));
    items.push_back(make_item(1'b0, ADDR_CTRL));
    items.push_back(make_item(1'b1, ADDR_DELIM, 32'h2C));
    items.push_back(make_transfer(1'b0, ADDR_DELIM, 32'h0, 2'd2, 3'd2, 1'b1, 1, 0));
    items.push_back(make_item(1'b1, ADDR_DELIM, 32'h09));
    items.push_back(make_item(1'b0, ADDR_STATUS));
    items.push_back(make_item(1'b1, ADDR_DELIM, 32'h2C));
    ahb_run(items);
    if (items[1].waits != 2 || items[1].rdata != 32'h3)
      fail("read directly after a write did not return the written value with two wait states");

    // bad hsize gives ERROR and no write
    items.delete();
    items.push_back(make_transfer(1'b1, ADDR_DELIM, 32'h55, 2'd2, 3'd0, 1'b1, 0, 0));
    items.push_back(make_item(1'b0, ADDR_DELIM));
    items.push_back(make_transfer(1'b1, ADDR_CTRL, 32'h2, 2'd2, 3'd1, 1'b1, 0, 0));
    items.push_back(make_transfer(1'b0, ADDR_CTRL, 32'h0, 2'd2, 3'd3, 1'b1, 0, 0));
    items.push_back(make_item(1'b0, ADDR_CTRL));
    items.push_back(make_transfer(1'b1, ADDR_DELIM, 32'h66, 2'd2, 3'd4, 1'b1, 2, 0));
    items.push_back(make_item(1'b1, ADDR_DELIM, 32'h2C));
    ahb_run(items);

    // bursts with SEQ and BUSY, and an address phase held by another slave's wait state
    items.delete();
    items.push_back(make_transfer(1'b0, ADDR_CTRL, 32'h0, 2'd2, 3'd2, 1'b1, 0, 0));
    items.push_back(make_transfer(1'b0, ADDR_DELIM, 32'h0, 2'd3, 3'd2, 1'b1, 0, 0));
    items.push_back(make_transfer(1'b0, ADDR_STATUS, 32'h0, 2'd1, 3'd2, 1'b1, 0, 0));
    items.push_back(make_transfer(1'b0, ADDR_STATUS, 32'h0, 2'd3, 3'd2, 1'b1, 0, 0));
    items.push_back(make_transfer(1'b1, ADDR_DELIM, 32'h7C, 2'd2, 3'd2, 1'b1, 1, 3));
    items.push_back(make_transfer(1'b0, ADDR_DELIM, 32'h0, 2'd2, 3'd2, 1'b1, 0, 2));
    items.push_back(make_transfer(1'b1, ADDR_DELIM, 32'h2C, 2'd2, 3'd2, 1'b1, 0, 0));
    ahb_run(items);
    expect_register(ADDR_DELIM, 32'h2C, "DELIM after the timing sequences");
    note("regs: AHB timing, ERROR responses, bursts and held address phases checked");

    // DROP and CAUSE from a dropped batch
    first_drop = -1;
    first_ok = -1;
    for (int b = bad.batches() - 1; b >= 0; b--)
      if (!bad.well_formed(b))
        first_drop = b;
    for (int b = plain.batches() - 1; b >= 0; b--)
      if (plain.well_formed(b) && plain.batch_beats[b] >= 3)
        first_ok = b;
    if (first_drop < 0 || first_ok < 0)
      fatal("regs needs a dropped batch in malformed and a well-formed batch in types");
    set_config(bad.cfg);
    send_batches(bad, 0, first_drop + 1);
    wait_drained("regs dropped batch");
    check_totals("regs after a dropped batch");
    value = {25'd0, 3'(bad.cause(first_drop)), 4'd0};
    write_register(ADDR_ERROR, 32'h0);
    expect_register(ADDR_ERROR, value | 32'h1, "ERROR after writing 0");
    write_register(ADDR_ERROR, 32'h1);
    expect_register(ADDR_ERROR, value, "ERROR after writing 1 to DROP");
    wait_crossing();
    expect_register(ADDR_ERROR, value, "ERROR one snapshot after clearing DROP");

    // STATUS.IDLE low while a word waits
    set_config(plain.cfg);
    ready_mode = READY_LOW;
    send_batches(plain, first_ok, 1);
    while (!csv_tvalid)
      @(negedge core_clk);
    wait_crossing();
    expect_register(ADDR_STATUS, 32'h1, "STATUS with a CSV word waiting");
    ready_mode = READY_HIGH;
    wait_drained("regs STATUS.IDLE");
    wait_crossing();
    expect_register(ADDR_STATUS, 32'h3, "STATUS after the word was taken");

    // STATUS.IDLE through the end of single batches
    run_idle_trials(load_case("shapes"));

    // configuration written inside a batch
    hold_after_header = 1;
    started = batches_started;
    send_batches(plain, first_ok, 1);
    while (batches_started == started)
      @(negedge core_clk);
    set_config(other_config(plain.cfg));
    hold_after_header = 0;
    send_batches(plain, first_ok, 1);
    wait_drained("regs configuration change inside a batch");

    // ENABLE cleared inside a batch
    hold_after_header = 1;
    started = batches_started;
    ended = batches_ended;
    send_batches(plain, first_ok, 1);
    while (batches_started == started)
      @(negedge core_clk);
    write_register(ADDR_CTRL, {30'd0, reg_ctrl[1], 1'b0});
    wait_crossing();
    send_batches(plain, first_ok, 1);
    hold_after_header = 0;
    while (batches_ended == ended)
      @(negedge core_clk);
    wait_core(300);
    if (batches_started != started + 1)
      fail("a batch header was accepted with CTRL.ENABLE clear");
    write_register(ADDR_CTRL, {30'd0, reg_ctrl[1], 1'b1});
    wait_drained("regs CTRL.ENABLE");
    if (batches_started != started + 2)
      fail("batch after CTRL.ENABLE was set again not received");
    check_totals("regs");
  endtask

  // Batch selection

  function automatic int find_batch(CaseData source, int rows, int columns, int max_beats, int max_words);
    for (int b = 0; b < source.batches(); b++)
      if (source.well_formed(b) && source.rows(b) >= rows && source.columns(b) >= columns &&
          source.batch_beats[b] <= max_beats && source.batch_words[b] <= max_words)
        return b;
    return -1;
  endfunction

  function automatic int find_drop(CaseData source, int rows, int beats);
    for (int b = 0; b < source.batches(); b++)
      if (!source.well_formed(b) && source.rows(b) == rows && source.batch_beats[b] == beats)
        return b;
    return -1;
  endfunction

  // Check col_tready at every falling core edge while the guard is set. A falling edge shows the
  // value that the next rising edge samples.
  bit ready_guard = 0;

  task automatic guard_ready_low(string label, string since);
    int edges;
    edges = 0;
    while (ready_guard) begin
      edges++;
      if (col_tready && core_rst_n) begin
        fail($sformatf("%s: col_tready high at rising edge %0d after %s, expected low until CTRL.ENABLE is written 1",
                       label, edges, since));
        return;
      end
      @(negedge core_clk);
    end
    note($sformatf("%s: col_tready low at %0d rising edges after %s", label, edges, since));
  endtask

  // Configuration written during a core reset

  // A write that ends inside a core reset still reaches the core within the write bound, so the
  // bench's allowance for transfers cut by the reset is taken off it again.
  function automatic void settle_reset_writes();
    foreach (config_log[j])
      if (config_log[j].from_time > core_assert_time && config_log[j].from_time < core_release_time)
        config_log[j].by_time = config_log[j].from_time + crossing_bound() + 2 * core_period;
  endfunction

  task automatic reset_with_writes(AhbItem writes[$], int hold, int offset, output realtime written);
    @(negedge core_clk);
    #((0.05 + 0.4 * real'(rng.range(0, 1000)) / 1000.0) * core_period);
    core_reset_assert();
    fork
      begin
        repeat (offset)
          @(posedge core_clk);
        ahb_run(writes);
      end
      begin
        repeat (hold)
          @(posedge core_clk);
        #(0.4 * core_period);
      end
    join
    written = writes[writes.size() - 1].end_time;
    if (writes[writes.size() - 1].aborted)
      fail("configuration write during the core reset aborted");
    core_reset_release();
    settle_reset_writes();
  endtask

  task automatic reset_config_trial(CaseData source, int batch, bit enable, int trial);
    AhbItem items[$];
    config_t target;
    realtime written, limit;
    int hold, offset, started;
    string label;
    hold = rng.range(120, 400);
    offset = rng.range(0, 20);
    label = $sformatf("reset_config trial %0d", trial);
    if (register_config() != RESET_CONFIG)
      set_config(RESET_CONFIG);
    target = enable ? config_t'{enable: 1'b1, crlf: 1'b1, delim: 8'h7C} : config_t'{enable: 1'b0, crlf: 1'b0, delim: 8'h2C};
    if (enable)
      items.push_back(make_item(1'b1, ADDR_DELIM, {24'd0, target.delim}));
    items.push_back(make_item(1'b1, ADDR_CTRL, {30'd0, target.crlf, target.enable}));

    // write inside the reset, then offer the batch at the release
    started = batches_started;
    reset_with_writes(items, hold, offset, written);
    send_batches(source, batch, 1);
    note($sformatf("%s: core reset held %0d cycles, %s written %0d cycles after assertion, last data phase ended %0.1f ns after it",
                   label, hold, config_text(target), offset, written - core_assert_time));

    if (enable) begin
      wait_ready();
      while (batches_started == started)
        @(negedge core_clk);
      note($sformatf("%s: header accepted %0.1f ns after the last write, which reaches the core within %0.1f ns",
                     label, last_header_time - written, crossing_bound()));
      wait_drained(label);
      return;
    end

    // ENABLE written 0 keeps col_tready low
    ready_guard = 1;
    fork
      guard_ready_low(label, "the core reset release");
      begin
        wait_core(2000);
        ready_guard = 0;
      end
    join
    items.delete();
    items.push_back(make_item(1'b1, ADDR_CTRL, 32'h1));
    ahb_run(items);
    limit = items[0].end_time + crossing_bound() + crossing_slack();
    while (batches_started == started && $realtime < limit)
      @(negedge core_clk);
    if (batches_started == started)
      fail($sformatf("%s: header not accepted within %0.1f ns after CTRL.ENABLE was written 1", label,
                     crossing_bound() + crossing_slack()));
    else if (last_header_time > items[0].end_time)
      note($sformatf("%s: header accepted %0.1f ns after CTRL.ENABLE was written 1", label,
                     last_header_time - items[0].end_time));
    wait_drained(label);
  endtask

  task automatic run_reset_config();
    CaseData source;
    config_t target;
    text_t text;
    int row_end[$];
    int batch;
    source = load_case("random");
    target = '{enable: 1'b1, crlf: 1'b1, delim: 8'h7C};
    batch = find_batch(source, 8, 4, 64, 16);
    if (batch < 0 || !source.rebuild(batch, target, text, row_end))
      fatal("random has no small batch of 8 rows and 4 columns or more for reset_config");
    ready_mode = READY_HIGH;
    gap_percent = 0;
    note($sformatf("reset_config: random batch %0d, %0d rows, %0d columns", batch, source.rows(batch),
                   source.columns(batch)));
    for (int trial = 0; trial < 12; trial++)
      reset_config_trial(source, batch, trial % 3 != 2, trial);
    check_totals("reset_config");
  endtask

  // ENABLE cleared inside a batch that ends at an unexpected col_tlast

  function automatic logic [259:0] noise_beat(bit last);
    logic [259:0] beat;
    beat = '0;
    for (int k = 0; k < 8; k++)
      beat[32 * k +: 32] = rng.next();
    beat[256] = last;
    return beat;
  endfunction

  // Batch 0: ROWS 0 and 300 more beats. Batch 1: a wide batch with col_tlast one beat early.
  // Batch 2: the same batch without col_tlast and 300 more beats.
  function automatic CaseData unforeseen_batches(CaseData wide, int batch);
    CaseData built;
    logic [259:0] beat;
    int count;
    built = new;
    built.name = "unforeseen";
    built.cfg = wide.cfg;
    count = wide.batch_beats[batch];

    // header with ROWS 0
    built.first_beat.push_back(0);
    beat = '0;
    beat[12:8] = 5'd4;
    built.beats.push_back(beat);
    for (int k = 0; k < 300; k++)
      built.beats.push_back(noise_beat(k == 299));
    built.batch_beats.push_back(301);

    // col_tlast one beat early
    built.first_beat.push_back(built.beats.size());
    for (int k = 0; k < count - 1; k++) begin
      beat = wide.beats[wide.first_beat[batch] + k];
      beat[256] = k == count - 2;
      built.beats.push_back(beat);
    end
    built.batch_beats.push_back(count - 1);

    // col_tlast missing on the last beat
    built.first_beat.push_back(built.beats.size());
    for (int k = 0; k < count; k++) begin
      beat = wide.beats[wide.first_beat[batch] + k];
      beat[256] = 1'b0;
      built.beats.push_back(beat);
    end
    for (int k = 0; k < 300; k++)
      built.beats.push_back(noise_beat(k == 299));
    built.batch_beats.push_back(count + 300);

    for (int b = 0; b < 3; b++) begin
      built.batch_words.push_back(0);
      built.first_word.push_back(0);
    end
    return built;
  endfunction

  task automatic drop_enable_trial(CaseData built, int batch, CaseData next_source, int next_batch,
                                   CaseData held_source, int held_batch);
    AhbItem items[$];
    realtime written, last_time, limit;
    logic [31:0] value;
    int ahead, started, drops, counted;
    string label;
    ahead = held_source == null ? 0 : 1;
    label = $sformatf("drop_enable cause %0d", built.cause(batch));
    if (ahead != 0)
      label = {label, " with both sets full"};
    if (register_config() != built.cfg)
      set_config(built.cfg);
    started = batches_started;
    drops = epoch.drop_accept.size();

    // a held batch fills one set
    if (ahead != 0) begin
      ready_mode = READY_LOW;
      send_batches(held_source, held_batch, 1);
    end
    send_batches(built, batch, 1);
    send_batches(next_source, next_batch, 1);

    // clear ENABLE while the beats arrive
    while (batches_started < started + ahead + 1)
      @(negedge core_clk);
    wait_core(20);
    items.push_back(make_item(1'b1, ADDR_CTRL, {30'd0, reg_ctrl[1], 1'b0}));
    ahb_run(items);
    written = items[0].end_time;
    while (epoch.drop_accept.size() == drops)
      @(negedge core_clk);
    last_time = epoch.drop_accept[drops];
    counted = epoch.ok_accept.size();
    note($sformatf("%s: %0d beats, col_tlast beat accepted %0.1f ns after the CTRL write", label,
                   built.batch_beats[batch], last_time - written));
    if (last_time - written <= crossing_bound())
      fail($sformatf("%s: batch ended %0.1f ns after CTRL.ENABLE was written 0, more than %0.1f ns needed", label,
                     last_time - written, crossing_bound()));

    // col_tready low from the edge after the col_tlast beat
    if ($realtime < last_time)
      @(negedge core_clk);
    ready_guard = 1;
    fork
      guard_ready_low(label, "the col_tlast beat");
      begin
        wait_core(200);
        wait_crossing();
        read_register(ADDR_BATCHES, value);
        if (value != counted)
          fail($sformatf("%s: BATCHES read %0d with CTRL.ENABLE 0, expected %0d", label, value, counted));
        wait_core(600);
        ready_guard = 0;
      end
    join

    // set ENABLE again
    items.delete();
    items.push_back(make_item(1'b1, ADDR_CTRL, {30'd0, reg_ctrl[1], 1'b1}));
    ahb_run(items);
    if (ahead != 0) begin
      ready_mode = READY_HIGH;
    end else begin
      limit = items[0].end_time + crossing_bound() + crossing_slack();
      while (batches_started < started + 2 && $realtime < limit)
        @(negedge core_clk);
      if (batches_started < started + 2)
        fail($sformatf("%s: next header not accepted within %0.1f ns after CTRL.ENABLE was written 1", label,
                       crossing_bound() + crossing_slack()));
      else if (last_header_time > items[0].end_time)
        note($sformatf("%s: next header accepted %0.1f ns after CTRL.ENABLE was written 1", label,
                       last_header_time - items[0].end_time));
    end
    wait_drained(label);
    check_totals(label);
  endtask

  task automatic run_drop_enable();
    CaseData bad, wide, built;
    int wide_batch, next_batch, held_batch;
    bad = load_case("malformed");
    wide = load_case("types");
    wide_batch = find_batch(wide, 64, 24, 1 << 16, 1 << 16);
    held_batch = find_batch(wide, 64, 3, 40, 1 << 16);
    next_batch = find_batch(bad, 8, 4, 6, 16);
    if (wide_batch < 0 || held_batch < 0 || next_batch < 0)
      fatal("drop_enable needs a 64-row batch of 24 columns and one of 3 in types and a 6-beat batch in malformed");
    built = unforeseen_batches(wide, wide_batch);
    ready_mode = READY_HIGH;
    gap_percent = 0;
    note($sformatf("drop_enable: next batch malformed %0d, %0d rows, %0d columns, %0d beats", next_batch,
                   bad.rows(next_batch), bad.columns(next_batch), bad.batch_beats[next_batch]));
    for (int b = 0; b < 3; b++)
      drop_enable_trial(built, b, bad, next_batch, null, 0);
    drop_enable_trial(built, 1, bad, next_batch, wide, held_batch);
  endtask

  // ENABLE cleared while a header arrives

  function automatic string sweep_name(bit new_delim);
    if (new_delim)
      return "DELIM";
    return "CRLF";
  endfunction

  // The header is offered at the first falling core edge that follows the address phase of the
  // clearing write by the given number of core cycles. The address phase is placed on an odd or
  // even hclk edge, which meets the two phases of hclk against core_clk at the rated clocks.
  task automatic enable_clear_trial(CaseData source, int batch, bit new_delim, int shift, int position,
                                    ref int early, ref int last_early);
    AhbItem items[$];
    realtime address_time, written;
    int started, failures;
    string label;
    label = $sformatf("enable_clear %s shift %0d position %0d", sweep_name(new_delim), shift, position);
    started = batches_started;
    failures = fail_count;

    // pick the hclk edge of the address phase
    do begin
      @(posedge hclk);
      #(0.25 * hclk_period);
    end while (int'((hclk_cycle + 1) % 2) != shift);

    // clear ENABLE and offer the header
    items.push_back(make_item(1'b1, ADDR_CTRL, new_delim ? 32'h2 : 32'h0));
    if (new_delim)
      items.push_back(make_item(1'b1, ADDR_DELIM, 32'h3B));
    fork
      ahb_run(items);
      begin
        while (items[0].address_time == 0.0)
          @(negedge core_clk);
        #(items[0].address_time + position * core_period - $realtime);
        send_batches(source, batch, 1);
      end
    join
    address_time = items[0].address_time;
    written = items[items.size() - 1].end_time;

    // set ENABLE again once the clear has crossed
    if ($realtime < written + crossing_bound() + crossing_slack())
      #(written + crossing_bound() + crossing_slack() - $realtime);
    @(negedge core_clk);
    if (batches_started != started) begin
      early++;
      last_early = position;
    end
    items.delete();
    if (new_delim)
      items.push_back(make_item(1'b1, ADDR_DELIM, 32'h2C));
    items.push_back(make_item(1'b1, ADDR_CTRL, 32'h3));
    ahb_run(items);

    wait_crossing();
    if (batches_started == started)
      fail($sformatf("%s: header not accepted within %0.1f ns after CTRL.ENABLE was written 1", label,
                     crossing_bound() + crossing_slack()));
    while (traffic_pending())
      @(negedge core_clk);
    if (fail_count != failures)
      note($sformatf("%s: header accepted %0.1f ns after the address phase of the CTRL write, batch failed", label,
                     last_header_time - address_time));
  endtask

  task automatic run_enable_clear();
    CaseData source;
    config_t settled;
    text_t text;
    int row_end[$];
    int batch, last;
    source = load_case("reuse_r14");
    settled = '{enable: 1'b1, crlf: 1'b1, delim: 8'h2C};
    batch = find_batch(source, 2, 2, 8, 4);
    if (batch < 0 || !source.rebuild(batch, settled, text, row_end))
      fatal("reuse_r14 has no batch of 2 rows and 2 columns or more in 8 beats for enable_clear");
    ready_mode = READY_HIGH;
    gap_percent = 0;
    gap_left = 0;
    last = int'($ceil((crossing_bound() + crossing_slack()) / core_period));
    if (register_config() != settled)
      set_config(settled);
    note($sformatf("enable_clear: reuse_r14 batch %0d, %0d rows, %0d columns, header 0 to %0d core cycles after the write",
                   batch, source.rows(batch), source.columns(batch), last));

    for (int variant = 0; variant < 2; variant++)
      for (int shift = 0; shift < 2; shift++) begin
        int early, last_early;
        early = 0;
        last_early = -1;
        for (int position = 0; position <= last; position++)
          enable_clear_trial(source, batch, variant == 1, shift, position, early, last_early);
        note($sformatf("enable_clear %s shift %0d: %0d headers accepted before CTRL.ENABLE was written 1, the latest offered at position %0d",
                       sweep_name(variant == 1), shift, early, last_early));
      end
    check_totals("enable_clear");
  endtask

  // A drop shortly before a core reset

  task automatic reset_drop_trial(CaseData bad, int batch, int delay, real fraction, int trial);
    logic [31:0] value;
    realtime accepted;
    int drops;

    // clear DROP
    write_register(ADDR_ERROR, 32'h1);
    wait_crossing();
    read_register(ADDR_ERROR, value);
    if (value[0])
      fail($sformatf("reset_drop trial %0d: ERROR read %08h after writing 1 to DROP, DROP clear expected", trial, value));
    expect_register(ADDR_DROPPED, 32'h0, $sformatf("reset_drop trial %0d DROPPED before the drop", trial));

    // one-beat drop, then a core reset
    wait_core(rng.range(0, 9));
    drops = epoch.drop_accept.size();
    send_batches(bad, batch, 1);
    while (epoch.drop_accept.size() == drops)
      @(negedge core_clk);
    accepted = epoch.drop_accept[drops];
    #(accepted + (delay + fraction) * core_period - $realtime);
    core_reset_pulse(core_reset_minimum());
    wait_ready();

    #(core_release_time + 250.0 - $realtime);
    read_register(ADDR_ERROR, value);
    note($sformatf("reset_drop trial %0d: core reset %0.2f cycles after the drop, ERROR %08h after the release", trial,
                   delay + fraction, value));
    if (!value[0])
      fail($sformatf("reset_drop trial %0d: ERROR read %08h 250 ns after a core reset asserted %0.2f cycles after a drop, DROP set expected",
                     trial, value, delay + fraction));
    expect_register(ADDR_DROPPED, 32'h0, $sformatf("reset_drop trial %0d DROPPED after the core reset", trial));
  endtask

  task automatic run_reset_drop();
    CaseData bad;
    int batch, trial;
    bad = load_case("malformed");
    batch = find_drop(bad, 0, 1);
    if (batch < 0)
      fatal("malformed has no one-beat batch with ROWS 0");
    ready_mode = READY_HIGH;
    gap_percent = 0;
    trial = 0;
    for (int delay = 17; delay <= 20; delay++)
      for (int phase = 0; phase < 16; phase++) begin
        reset_drop_trial(bad, batch, delay, (real'(phase) + 0.5) / 16.0, trial);
        trial++;
      end
    note($sformatf("reset_drop: %0d trials, core reset 17 to 20 cycles after a drop", trial));
    check_totals("reset_drop");
  endtask

  // DROP across hresetn alone, with DROPPED not 0

  task automatic drop_reference_trial(CaseData bad, int batch, int cycles, int trial);
    logic [31:0] settled, value;
    string label;
    int drops;
    label = $sformatf("drop_reference trial %0d", trial);

    // clear DROP, and let the last drop age past the window of an hresetn
    write_register(ADDR_ERROR, 32'h1);
    wait_crossing();
    read_register(ADDR_ERROR, settled);
    if (settled[0])
      fail($sformatf("%s: ERROR read %08h after writing 1 to DROP, DROP clear expected", label, settled));
    if (epoch.drop_accept.size() == 0)
      fatal("drop_reference needs DROPPED not 0");
    expect_register(ADDR_DROPPED, epoch.drop_accept.size(), {label, " DROPPED before hresetn"});
    while ($realtime < epoch.drop_accept[epoch.drop_accept.size() - 1] + 2 * crossing_bound() + 600 * core_period)
      @(negedge core_clk);
    wait_core(rng.range(0, 9));

    // hresetn alone; the first snapshot after it only sets the reference
    ahb_reset_pulse(cycles);
    if (drop_expect != 0)
      fatal($sformatf("%s: a drop too close to hresetn", label));
    #(ahb_release_time + crossing_bound() + crossing_slack() - $realtime);
    for (int k = 0; k < 4; k++) begin
      read_register(ADDR_ERROR, value);
      if (value != settled)
        fail($sformatf("%s: ERROR read %08h after hresetn of %0d hclk cycles with DROPPED %0d and no drop since, expected %08h",
                       label, value, cycles, epoch.drop_accept.size(), settled));
      #(rng.range(20, 120) * 1.0);
    end
    expect_register(ADDR_DROPPED, epoch.drop_accept.size(), {label, " DROPPED after hresetn"});

    // a new drop is seen against that reference
    drops = epoch.drop_accept.size();
    send_batches(bad, batch, 1);
    while (epoch.drop_accept.size() == drops)
      @(negedge core_clk);
    wait_drained(label);
    wait_crossing();
    read_register(ADDR_ERROR, value);
    note($sformatf("%s: hresetn of %0d hclk cycles, ERROR %08h before and %08h after a drop", label, cycles, settled,
                   value));
    if (!value[0])
      fail($sformatf("%s: ERROR read %08h after a drop %0.1f ns after hresetn, DROP set expected", label, value,
                     epoch.drop_accept[drops] - ahb_release_time));
  endtask

  task automatic run_drop_reference();
    CaseData bad;
    int batch;
    bad = load_case("malformed");
    batch = find_drop(bad, 0, 1);
    if (batch < 0)
      fatal("malformed has no one-beat batch with ROWS 0");
    ready_mode = READY_HIGH;
    gap_percent = 0;
    if (epoch.drop_accept.size() == 0) begin
      send_batches(bad, batch, 1);
      wait_drained("drop_reference first drop");
      wait_crossing();
    end
    for (int trial = 0; trial < 8; trial++)
      drop_reference_trial(bad, batch, trial < 4 ? ahb_reset_minimum() : rng.range(8, 60), trial);
    note("drop_reference: 8 hresetn pulses with DROPPED not 0");
    check_totals("drop_reference");
  endtask

  // Snapshot age after a long hresetn

  task automatic snapshot_age_trial(int cycles, int trial, ref int reads, ref int zeros);
    AhbItem items[$];
    realtime limit;
    int needed, drops;
    note($sformatf("snapshot_age trial %0d: hresetn asserted for %0d hclk cycles", trial, cycles));
    drops = epoch.drop_accept.size();
    ahb_reset_pulse(cycles);

    // read WORDS back to back for 168 ns
    for (int k = 0; k < int'($ceil(168.0 / (2.0 * hclk_period))); k++)
      items.push_back(make_item(1'b0, ADDR_WORDS));
    fork
      ahb_run(items);

      // check each read as it completes
      foreach (items[k]) begin
        while (!items[k].done && !items[k].aborted)
          @(negedge hclk);
        if (items[k].aborted)
          continue;
        reads++;
        limit = items[k].end_time - crossing_bound();
        if (items[k].rdata == 0 && items[k].end_time <= ahb_release_time + crossing_bound()) begin
          zeros++;
          continue;
        end
        needed = epoch.words_until(limit);
        if (items[k].rdata < needed)
          fail($sformatf("snapshot_age trial %0d: WORDS read %0d ending %0.1f ns after hresetn release, expected at least %0d, the words taken by %0.1f ns before the end of the data phase",
                         trial, items[k].rdata, items[k].end_time - ahb_release_time, needed, crossing_bound()));
      end
    join

    // A drop before the first snapshot after the release only sets the reference for DROP.
    if (epoch.upper_dropped(ahb_release_time + crossing_bound() + crossing_slack()) > drops)
      drop_expect = 2;
  endtask

  task automatic run_snapshot_age();
    CaseData source;
    int reads, zeros;
    source = load_case("random");
    if (register_config() != source.cfg)
      set_config(source.cfg);
    ready_mode = READY_HIGH;
    gap_percent = 0;
    reads = 0;
    zeros = 0;
    send_case(source);
    while (epoch.word_time.size() < 100 && traffic_pending())
      @(negedge core_clk);
    for (int trial = 0; trial < 8; trial++) begin
      if (send_queue.size() < 4)
        send_case(source);
      wait_core(rng.range(20, 60));
      snapshot_age_trial(rng.range(40 + 12 * trial, 44 + 12 * trial), trial, reads, zeros);
    end
    note($sformatf("snapshot_age: %0d WORDS reads after 8 hresetn pulses, %0d of them 0 before the first snapshot",
                   reads, zeros));
    wait_drained("snapshot_age");
    check_totals("snapshot_age");
  endtask

  string case_names[$];

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "types";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    #0;
    cases_for(test_name, case_names);
    read_cases(case_names);
    note($sformatf("run %s, seed %0d, core_clk %0.3f ns, hclk %0.3f ns with phase %0.3f ns", test_name, seed,
                   core_period, hclk_period, hclk_phase));

    if (fail_count == 0)
      case (test_name)
        "types": begin
          run_formatting("types");
          run_formatting("nan");
        end
        "strings", "nulls", "shapes", "nan": run_formatting(test_name);
        "malformed": begin
          run_malformed();
          run_drop_enable();
          run_drop_reference();
        end
        "workload":   run_workload();
        "stalls":     run_stalls();
        "review": begin
          run_review();
          run_enable_clear();
        end
        "core_reset": begin
          run_core_reset();
          run_reset_config();
        end
        "ahb_reset": begin
          run_ahb_reset();
          run_snapshot_age();
        end
        "reset_min": begin
          run_reset_min();
          run_reset_drop();
        end
        "regs":       run_regs();
        "reset_config", "drop_enable", "reset_drop", "snapshot_age", "enable_clear",
        "drop_reference": begin
          power_on(1);
          wait_crossing();
          case (test_name)
            "reset_config": run_reset_config();
            "drop_enable":  run_drop_enable();
            "reset_drop":   run_reset_drop();
            "enable_clear": run_enable_clear();
            "drop_reference": run_drop_reference();
            default:        run_snapshot_age();
          endcase
        end
        default:      fatal($sformatf("unknown test %s", test_name));
      endcase

    if (traffic_pending())
      fail("traffic still outstanding at the end of the run");
    note($sformatf("%0d batches and %0d words checked, %0d batches with a choice of configurations",
                   batches_checked, words_checked, open_choices));
    if (fail_count != 0)
      $display("BENCH FAIL %0d failures", fail_count);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
