// Register file unit testbench

`timescale 1ps/1ps

module rfmt_regs_tb;

  localparam int NUM_LANES = 3;
  localparam int DRIVE_PS = 200;
  localparam longint HRESET_MIN_PS = 16000;
  localparam int CORE_RESET_MIN = 16;
  localparam longint CFG_BOUND_PS = 64 * 1000 + 8 * 2500;
  localparam int SNAP_AGE_MAX = 83;
  localparam int SETTLE_PS = 250000;

  localparam logic [9:0] CFG_RESET = {1'b0, 1'b1, 8'h2C};

  localparam logic [11:0] ADDR_CTRL    = 12'h000;
  localparam logic [11:0] ADDR_DELIM   = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_ERROR   = 12'h00C;
  localparam logic [11:0] ADDR_BATCHES = 12'h010;
  localparam logic [11:0] ADDR_DROPPED = 12'h014;
  localparam logic [11:0] ADDR_ROWS    = 12'h018;
  localparam logic [11:0] ADDR_WORDS   = 12'h01C;
  localparam logic [11:0] ADDR_INFO    = 12'h020;

  // Generate the clocks

  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst = 1'b1;

  // Make the core period 1 ps long so that the edge phases drift through every offset
  always #1250 hclk = ~hclk;

  initial begin
    #317;
    forever begin
      #500 core_clk = 1'b1;
      #501 core_clk = 1'b0;
    end
  end

  // Declare the bus and core signals

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        cfg_valid;
  logic        cfg_enable;
  logic        cfg_crlf;
  logic [7:0]  cfg_delim;

  logic        traffic_on = 1'b0;
  logic        pulse_ok = 1'b0;
  logic [6:0]  pulse_rows = '0;
  logic        pulse_drop = 1'b0;
  logic [2:0]  pulse_cause = '0;
  logic        pulse_word = 1'b0;
  logic        idle_in = 1'b1;

  logic        ev_batch_ok;
  logic [6:0]  ev_batch_rows;
  logic        ev_batch_drop;
  logic [2:0]  ev_drop_cause;
  logic        ev_word;

  // Raise every event each cycle in traffic mode, so that ROWS = 3 BATCHES and DROPPED = WORDS = BATCHES
  assign ev_batch_ok   = traffic_on ? 1'b1 : pulse_ok;
  assign ev_batch_rows = traffic_on ? 7'd3 : pulse_rows;
  assign ev_batch_drop = traffic_on ? 1'b1 : pulse_drop;
  assign ev_drop_cause = traffic_on ? 3'd5 : pulse_cause;
  assign ev_word       = traffic_on ? 1'b1 : pulse_word;

  // Model a bus with this one slave
  assign ahb_hready = ahb_hreadyout;

  rfmt_regs #(
    .NUM_LANES (NUM_LANES)
  ) dut (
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
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .test_en       (1'b0),
    .cfg_valid     (cfg_valid),
    .cfg_enable    (cfg_enable),
    .cfg_crlf      (cfg_crlf),
    .cfg_delim     (cfg_delim),
    .ev_batch_ok   (ev_batch_ok),
    .ev_batch_rows (ev_batch_rows),
    .ev_batch_drop (ev_batch_drop),
    .ev_drop_cause (ev_drop_cause),
    .ev_word       (ev_word),
    .core_idle     (idle_in)
  );

  // Count errors

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0t ps: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "BENCH FAIL: too many errors");
    end
  endtask

  // Model the registers

  logic        model_enable;
  logic        model_crlf;
  logic [7:0]  model_delim;
  logic        model_drop;
  logic [31:0] model_status;
  logic [2:0]  model_cause;
  logic [31:0] model_batches;
  logic [31:0] model_dropped;
  logic [31:0] model_rows;
  logic [31:0] model_words;

  function automatic logic [31:0] model_read(input logic [11:0] addr);
    case (addr[11:2])
      10'd0:   return {30'd0, model_crlf, model_enable};
      10'd1:   return {24'd0, model_delim};
      10'd2:   return model_status;
      10'd3:   return {25'd0, model_cause, 3'd0, model_drop};
      10'd4:   return model_batches;
      10'd5:   return model_dropped;
      10'd6:   return model_rows;
      10'd7:   return model_words;
      10'd8:   return 32'h5246_0000 | NUM_LANES;
      default: return 32'd0;
    endcase
  endfunction

  function automatic void model_write(input logic [11:0] addr, input logic [31:0] data);
    case (addr[11:2])
      10'd0: begin
        model_enable = data[0];
        model_crlf   = data[1];
      end
      10'd1: model_delim = data[7:0];
      10'd3: begin
        if (data[0]) begin
          model_drop = 1'b0;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void model_reset_bus();
    model_enable = 1'b1;
    model_crlf   = 1'b0;
    model_delim  = 8'h2C;
    model_drop   = 1'b0;
  endfunction

  // Build the transfer list

  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
  } xfer_t;

  xfer_t       xfers [32];
  int          xfer_count = 0;
  int          xfer_waits [32];
  logic        xfer_resp_first [32];
  logic        xfer_resp_last [32];
  logic [31:0] xfer_rdata [32];
  longint      xfer_done_ps [32];

  function automatic void add_xfer(input logic sel, input logic [1:0] trans, input logic write,
                                   input logic [11:0] addr, input logic [2:0] size, input logic [31:0] wdata);
    xfers[xfer_count] = '{sel: sel, trans: trans, write: write, addr: addr, size: size, wdata: wdata};
    xfer_count++;
  endfunction

  function automatic void add_read(input logic [11:0] addr);
    add_xfer(1'b1, 2'd2, 1'b0, addr, 3'd2, 32'h0);
  endfunction

  function automatic void add_write(input logic [11:0] addr, input logic [31:0] data);
    add_xfer(1'b1, 2'd2, 1'b1, addr, 3'd2, data);
  endfunction

  // Move to the drive point of the next hclk cycle
  task automatic hsync();
    @(posedge hclk);
    #(DRIVE_PS);
  endtask

  task automatic drive_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_haddr  = 12'hFFF;
    ahb_hsize  = 3'd2;
  endtask

  // Run the list back to back, starting at a drive point.
  // Every entry, idle ones included, gets a data phase whose wait states and response are recorded.
  task automatic run_xfers();
    int   address_index;
    int   data_index;
    int   data_cycles;
    logic ready;

    address_index = 0;
    data_index = -1;
    data_cycles = 0;
    while (address_index < xfer_count || data_index >= 0) begin
      ready = ahb_hreadyout;

      // Drive address phase and write data
      if (address_index < xfer_count) begin
        ahb_hsel   = xfers[address_index].sel;
        ahb_htrans = xfers[address_index].trans;
        ahb_hwrite = xfers[address_index].write;
        ahb_haddr  = xfers[address_index].addr;
        ahb_hsize  = xfers[address_index].size;
      end else begin
        drive_idle();
      end
      ahb_hwdata = (data_index >= 0) ? xfers[data_index].wdata : 32'hDEAD_BEEF;

      // Record the data phase
      if (data_index >= 0) begin
        if (data_cycles == 0) begin
          xfer_resp_first[data_index] = ahb_hresp;
        end
        data_cycles++;
        if (ready) begin
          xfer_resp_last[data_index] = ahb_hresp;
          xfer_rdata[data_index] = ahb_hrdata;
          xfer_waits[data_index] = data_cycles - 1;
          xfer_done_ps[data_index] = $time;
        end
      end

      hsync();

      // Advance when the slave was ready
      if (ready) begin
        data_index = (address_index < xfer_count) ? address_index : -1;
        data_cycles = 0;
        if (address_index < xfer_count) begin
          address_index++;
        end
      end
    end
    drive_idle();
  endtask

  // Check wait states, responses and read data against the model
  task automatic check_xfers(input string name);
    logic prev_write;
    logic active;
    int   expected_waits;

    prev_write = 1'b0;
    for (int i = 0; i < xfer_count; i++) begin
      active = xfers[i].sel & xfers[i].trans[1];
      if (!active) begin
        if (xfer_waits[i] != 0 || xfer_resp_first[i] || xfer_resp_last[i]) begin
          fail($sformatf("%s #%0d: idle data phase waits %0d resp %0b/%0b", name, i,
                         xfer_waits[i], xfer_resp_first[i], xfer_resp_last[i]));
        end
      end else if (xfers[i].size != 3'd2) begin
        if (xfer_waits[i] != 1 || !xfer_resp_first[i] || !xfer_resp_last[i]) begin
          fail($sformatf("%s #%0d: size %0d gave waits %0d resp %0b/%0b, expected a two-cycle ERROR",
                         name, i, xfers[i].size, xfer_waits[i], xfer_resp_first[i], xfer_resp_last[i]));
        end
      end else if (xfers[i].write) begin
        if (xfer_waits[i] != 0 || xfer_resp_last[i]) begin
          fail($sformatf("%s #%0d: write waits %0d resp %0b", name, i, xfer_waits[i], xfer_resp_last[i]));
        end
        model_write(xfers[i].addr, xfers[i].wdata);
      end else begin
        expected_waits = prev_write ? 2 : 1;
        if (xfer_waits[i] != expected_waits || xfer_resp_first[i] || xfer_resp_last[i]) begin
          fail($sformatf("%s #%0d: read of 0x%03h waits %0d (expected %0d) resp %0b/%0b", name, i,
                         xfers[i].addr, xfer_waits[i], expected_waits, xfer_resp_first[i], xfer_resp_last[i]));
        end
        if (xfer_rdata[i] !== model_read(xfers[i].addr)) begin
          fail($sformatf("%s #%0d: read of 0x%03h returned 0x%08h, expected 0x%08h", name, i,
                         xfers[i].addr, xfer_rdata[i], model_read(xfers[i].addr)));
        end
      end
      prev_write = active & (xfers[i].size == 3'd2) & xfers[i].write;
    end
    xfer_count = 0;
  endtask

  // Read one register and return its value
  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    xfer_count = 0;
    add_read(addr);
    run_xfers();
    data = xfer_rdata[0];
    xfer_count = 0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    xfer_count = 0;
    add_write(addr, data);
    run_xfers();
    model_write(addr, data);
    xfer_count = 0;
  endtask

  // Drive the resets

  // Assert asynchronously at an offset into the current cycle, release on a drive point
  task automatic hreset_pulse(input int offset_ps);
    longint start_ps;

    #(offset_ps);
    hresetn = 1'b0;
    start_ps = $time;
    do begin
      hsync();
    end while ($time - start_ps < HRESET_MIN_PS);
    hresetn = 1'b1;
    model_reset_bus();
  endtask

  task automatic core_reset_pulse();
    @(posedge core_clk);
    #100;
    core_rst = 1'b1;
    repeat (CORE_RESET_MIN) @(posedge core_clk);
    #100;
    core_rst = 1'b0;
  endtask

  task automatic settle();
    #(SETTLE_PS);
    hsync();
  endtask

  // Pulse core events for one cycle
  task automatic core_event(input logic ok, input logic [6:0] rows, input logic drop,
                            input logic [2:0] cause, input logic word);
    @(posedge core_clk);
    #100;
    pulse_ok    = ok;
    pulse_rows  = rows;
    pulse_drop  = drop;
    pulse_cause = cause;
    pulse_word  = word;
    @(posedge core_clk);
    #100;
    pulse_ok   = 1'b0;
    pulse_drop = 1'b0;
    pulse_word = 1'b0;
  endtask

  // Monitor the crossings

  logic        cfg_check_on = 1'b0;
  logic        snap_check_on = 1'b0;
  int          cfg_mix_seen = 0;
  int          tear_seen = 0;
  int          drop_race_seen = 0;

  // Check the bus outputs while hresetn is sampled low
  always @(posedge hclk) begin
    automatic logic sampled_reset = !hresetn;
    #1;
    if (sampled_reset && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0)) begin
      fail($sformatf("bus outputs during hresetn: hreadyout %b hresp %b hrdata 0x%08h",
                     ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end
  end

  // Check that the core holds whole register values.
  // CTRL and DELIM are written one after the other, so either may be old while the other is new.
  always @(posedge core_clk) begin
    #1;
    if (cfg_check_on && cfg_valid) begin
      if (({cfg_crlf, cfg_enable} != CFG_RESET[9:8] && {cfg_crlf, cfg_enable} != ~CFG_RESET[9:8])
          || (cfg_delim != CFG_RESET[7:0] && cfg_delim != ~CFG_RESET[7:0])) begin
        cfg_mix_seen++;
        fail($sformatf("core holds a mixed configuration crlf %b enable %b delim 0x%02h",
                       cfg_crlf, cfg_enable, cfg_delim));
      end
    end
  end

  // Check the causes of a torn capture, which zero-delay simulation cannot show by itself:
  // a holding register may change only while the receiving half is quiet, the request rises
  // at least one cycle after the last change, and a capture comes a full core period after it.
  longint cfg_hold_change_ps = -1_000_000;
  longint snap_hold_change_ps = -1_000_000;
  int     unsafe_seen = 0;

  task automatic unsafe(input string message);
    unsafe_seen++;
    fail(message);
  endtask

  always @(dut.cfg_hold_q) begin
    cfg_hold_change_ps = $time;
    if (dut.cfg_req_q !== 1'b0 || dut.u_core.u_cfg_req_sync.stage1_q !== 1'b0
        || dut.u_core.u_cfg_req_sync.stage2_q !== 1'b0 || dut.u_core.cfg_ack_q !== 1'b0) begin
      unsafe("configuration holding register changed while the core side was busy");
    end
  end

  always @(posedge dut.cfg_req_q) begin
    if ($time - cfg_hold_change_ps < 1000) begin
      unsafe("configuration request rose with its holding register load");
    end
  end

  always @(posedge core_clk) begin
    if (dut.u_core.cfg_capture && !core_rst && $time - cfg_hold_change_ps < 1000) begin
      unsafe($sformatf("configuration captured %0d ps after its holding register changed",
                       $time - cfg_hold_change_ps));
    end
  end

  always @(dut.u_core.snap_hold_q) begin
    snap_hold_change_ps = $time;
    if (dut.u_core.snap_req_q !== 1'b0 || dut.u_snap_req_sync.stage1_q !== 1'b0
        || dut.u_snap_req_sync.stage2_q !== 1'b0 || dut.snap_ack_q !== 1'b0) begin
      unsafe("snapshot holding register changed while the hclk side was busy");
    end
  end

  always @(posedge dut.u_core.snap_req_q) begin
    if ($time - snap_hold_change_ps < 500) begin
      unsafe("snapshot request rose with its holding register load");
    end
  end

  always @(posedge hclk) begin
    if (dut.snap_capture && hresetn && $time - snap_hold_change_ps < 1000) begin
      unsafe($sformatf("snapshot captured %0d ps after its holding register changed",
                       $time - snap_hold_change_ps));
    end
  end

  // Count W1C writes that meet a new drop in the same cycle
  always @(posedge hclk) begin
    if (dut.drop_set && dut.write_error && dut.wdata_q[0]) begin
      drop_race_seen++;
    end
  end

  // Stop a hung run
  initial begin
    #(200_000_000);
    $fatal(1, "BENCH FAIL: time-out");
  end

  // Run the tests

  logic [31:0] value;
  logic [9:0]  cfg_target;
  longint      write_done_ps;

  initial begin
    drive_idle();
    model_reset_bus();
    model_status  = 32'd0;
    model_cause   = 3'd0;
    model_batches = 32'd0;
    model_dropped = 32'd0;
    model_rows    = 32'd0;
    model_words   = 32'd0;

    // Apply the power-up resets
    $display("[regs_tb] power-up resets");
    fork
      begin
        hsync();
        hreset_pulse(300);
      end
      core_reset_pulse();
    join

    // Transfer in the first cycle after release
    $display("[regs_tb] transfer in the first hclk cycle after hresetn");
    hsync();
    hreset_pulse(900);
    add_read(ADDR_STATUS);
    add_read(ADDR_CTRL);
    run_xfers();
    check_xfers("first cycle read");

    hreset_pulse(1700);
    add_write(ADDR_DELIM, 32'h0000_003B);
    add_read(ADDR_DELIM);
    run_xfers();
    check_xfers("first cycle write");
    write_reg(ADDR_DELIM, 32'h0000_002C);

    // Read the reset values
    $display("[regs_tb] reset values");
    settle();
    model_status = 32'd3;
    add_read(ADDR_CTRL);
    add_read(ADDR_DELIM);
    add_read(ADDR_STATUS);
    add_read(ADDR_ERROR);
    add_read(ADDR_BATCHES);
    add_read(ADDR_DROPPED);
    add_read(ADDR_ROWS);
    add_read(ADDR_WORDS);
    add_read(ADDR_INFO);
    add_read(12'h024);
    add_read(12'hFFC);
    run_xfers();
    check_xfers("reset values");

    // Check access and wait states
    $display("[regs_tb] access and AHB-Lite wait states");
    add_write(ADDR_CTRL, 32'hFFFF_FFFE);
    add_read(ADDR_CTRL);
    add_write(ADDR_DELIM, 32'h1234_567C);
    add_write(ADDR_CTRL, 32'h0000_0003);
    add_read(ADDR_DELIM);
    add_read(ADDR_CTRL);
    run_xfers();
    check_xfers("read after write");

    add_write(ADDR_STATUS, 32'hFFFF_FFFF);
    add_write(ADDR_BATCHES, 32'hFFFF_FFFF);
    add_write(ADDR_DROPPED, 32'hFFFF_FFFF);
    add_write(ADDR_ROWS, 32'hFFFF_FFFF);
    add_write(ADDR_WORDS, 32'hFFFF_FFFF);
    add_write(ADDR_INFO, 32'hFFFF_FFFF);
    add_write(12'h100, 32'hFFFF_FFFF);
    add_write(12'hFFC, 32'hFFFF_FFFF);
    add_read(ADDR_STATUS);
    add_read(ADDR_BATCHES);
    add_read(ADDR_DROPPED);
    add_read(ADDR_ROWS);
    add_read(ADDR_WORDS);
    add_read(ADDR_INFO);
    add_read(12'h100);
    add_read(ADDR_CTRL);
    add_read(ADDR_DELIM);
    run_xfers();
    check_xfers("read-only and unmapped");

    add_xfer(1'b1, 2'd0, 1'b1, ADDR_DELIM, 3'd2, 32'h0000_0011);
    add_xfer(1'b1, 2'd1, 1'b1, ADDR_DELIM, 3'd2, 32'h0000_0022);
    add_xfer(1'b0, 2'd2, 1'b1, ADDR_DELIM, 3'd2, 32'h0000_0033);
    add_xfer(1'b0, 2'd2, 1'b0, ADDR_DELIM, 3'd2, 32'h0);
    add_read(ADDR_DELIM);
    add_xfer(1'b1, 2'd1, 1'b0, ADDR_CTRL, 3'd2, 32'h0);
    add_xfer(1'b1, 2'd3, 1'b0, ADDR_CTRL, 3'd2, 32'h0);
    add_xfer(1'b1, 2'd3, 1'b1, ADDR_DELIM, 3'd2, 32'h0000_0044);
    add_xfer(1'b1, 2'd3, 1'b0, ADDR_DELIM, 3'd2, 32'h0);
    run_xfers();
    check_xfers("idle, busy and unselected");

    add_xfer(1'b1, 2'd2, 1'b1, ADDR_DELIM, 3'd0, 32'h0000_0055);
    add_read(ADDR_DELIM);
    add_xfer(1'b1, 2'd2, 1'b1, ADDR_CTRL, 3'd1, 32'h0000_0000);
    add_xfer(1'b1, 2'd2, 1'b0, ADDR_CTRL, 3'd3, 32'h0);
    add_write(ADDR_DELIM, 32'h0000_0066);
    add_xfer(1'b1, 2'd2, 1'b1, ADDR_DELIM, 3'd4, 32'h0000_0077);
    add_read(ADDR_DELIM);
    add_read(ADDR_CTRL);
    add_write(ADDR_DELIM, 32'h0000_002C);
    add_write(ADDR_CTRL, 32'h0000_0001);
    add_read(ADDR_CTRL);
    run_xfers();
    check_xfers("hsize errors");

    // Time the configuration to the core
    $display("[regs_tb] configuration latency");
    for (int i = 0; i < 24; i++) begin
      cfg_target = {i[0], ~i[1], 8'(8'h30 + i)};
      repeat (i % 5) hsync();
      #((i * 137) % 2000);
      hsync();
      write_reg(ADDR_CTRL, {30'd0, cfg_target[9], cfg_target[8]});
      write_reg(ADDR_DELIM, {24'd0, cfg_target[7:0]});
      write_done_ps = $time;
      while ({cfg_crlf, cfg_enable, cfg_delim} != cfg_target) begin
        @(posedge core_clk);
        #1;
        if ($time - write_done_ps > CFG_BOUND_PS) begin
          fail($sformatf("configuration 0x%03h not at the core %0d ps after the write", cfg_target, CFG_BOUND_PS));
          break;
        end
      end
    end
    hsync();
    write_reg(ADDR_CTRL, 32'h0000_0001);
    write_reg(ADDR_DELIM, 32'h0000_002C);

    // Count events and check DROP and CAUSE
    $display("[regs_tb] counters, DROP and CAUSE");
    idle_in = 1'b0;
    for (int i = 1; i <= 5; i++) begin
      core_event(1'b1, 7'(i * 11), 1'b0, 3'd0, 1'b1);
    end
    core_event(1'b0, 7'd0, 1'b1, 3'd2, 1'b0);
    core_event(1'b0, 7'd0, 1'b1, 3'd4, 1'b1);
    core_event(1'b1, 7'd64, 1'b1, 3'd1, 1'b1);
    repeat (30) core_event(1'b0, 7'd0, 1'b0, 3'd0, 1'b1);
    settle();
    model_status  = 32'd1;
    model_batches = 32'd6;
    model_rows    = 32'd229;
    model_dropped = 32'd3;
    model_words   = 32'd37;
    model_cause   = 3'd1;
    model_drop    = 1'b1;
    add_read(ADDR_STATUS);
    add_read(ADDR_ERROR);
    add_read(ADDR_BATCHES);
    add_read(ADDR_DROPPED);
    add_read(ADDR_ROWS);
    add_read(ADDR_WORDS);
    add_write(ADDR_ERROR, 32'h0000_0000);
    add_read(ADDR_ERROR);
    add_write(ADDR_ERROR, 32'h0000_0001);
    add_read(ADDR_ERROR);
    run_xfers();
    check_xfers("counters");

    idle_in = 1'b1;
    settle();
    model_status = 32'd3;
    add_read(ADDR_STATUS);
    run_xfers();
    check_xfers("status idle");

    // Meet a new drop with a W1C in the same cycle
    $display("[regs_tb] DROP set against W1C in the same cycle");
    for (int i = 0; i < 4; i++) begin
      int race_before;
      race_before = drop_race_seen;
      core_event(1'b0, 7'd0, 1'b1, 3'(i + 2), 1'b0);
      hsync();
      while (!(dut.u_snap_req_sync.stage1_q && !dut.u_snap_req_sync.stage2_q && !dut.snap_ack_q
               && dut.snap_hold[63:32] != dut.snap_q[63:32])) begin
        hsync();
      end
      add_write(ADDR_ERROR, 32'h0000_0001);
      run_xfers();
      xfer_count = 0;
      model_dropped = model_dropped + 1;
      model_cause   = 3'(i + 2);
      model_drop    = 1'b1;
      add_read(ADDR_ERROR);
      add_read(ADDR_DROPPED);
      add_write(ADDR_ERROR, 32'h0000_0001);
      add_read(ADDR_ERROR);
      run_xfers();
      check_xfers("drop race");
      if (drop_race_seen != race_before + 1) begin
        fail("the W1C write did not meet the new drop in the same cycle");
      end
    end

    // Clear the counters with a core reset
    $display("[regs_tb] core reset clears the counters");
    core_reset_pulse();
    settle();
    model_batches = 32'd0;
    model_rows    = 32'd0;
    model_dropped = 32'd0;
    model_words   = 32'd0;
    model_cause   = 3'd0;
    model_drop    = 1'b1;
    add_read(ADDR_BATCHES);
    add_read(ADDR_DROPPED);
    add_read(ADDR_ROWS);
    add_read(ADDR_WORDS);
    add_read(ADDR_STATUS);
    add_read(ADDR_ERROR);
    add_write(ADDR_ERROR, 32'h0000_0001);
    add_read(ADDR_ERROR);
    run_xfers();
    check_xfers("after core reset");

    // Measure the snapshot age
    $display("[regs_tb] snapshot age");
    core_reset_pulse();
    traffic_on = 1'b1;
    snap_check_on = 1'b1;
    settle();
    for (int i = 0; i < 40; i++) begin
      logic [31:0] now_count;
      repeat (i % 7) hsync();
      read_reg(ADDR_BATCHES, value);
      now_count = dut.u_core.batches_q;
      if (now_count - value > SNAP_AGE_MAX) begin
        fail($sformatf("snapshot %0d core cycles old when read", now_count - value));
      end
    end

    // Sweep hresetn over a configuration transfer
    $display("[regs_tb] hresetn through a configuration transfer");
    cfg_check_on = 1'b1;
    for (int k = 0; k < 28; k++) begin
      write_reg(ADDR_CTRL, {30'd0, ~CFG_RESET[9], ~CFG_RESET[8]});
      write_reg(ADDR_DELIM, {24'd0, ~CFG_RESET[7:0]});
      while (!(dut.cfg_load_q && dut.cfg_hold_q == ~CFG_RESET)) begin
        hsync();
      end
      repeat (k / 2) hsync();
      hreset_pulse(100 + (k * 977) % 2200);
      settle();
      if (!cfg_valid || {cfg_crlf, cfg_enable, cfg_delim} != CFG_RESET) begin
        fail($sformatf("hresetn at cycle %0d: core holds 0x%03h, expected the reset configuration",
                       k / 2, {cfg_crlf, cfg_enable, cfg_delim}));
      end
    end

    // Sweep the core reset over a configuration transfer
    $display("[regs_tb] core reset through a configuration transfer");
    cfg_target = CFG_RESET;
    for (int k = 0; k < 36; k++) begin
      cfg_target = ~cfg_target;
      write_reg(ADDR_CTRL, {30'd0, cfg_target[9], cfg_target[8]});
      write_reg(ADDR_DELIM, {24'd0, cfg_target[7:0]});
      while (!(dut.cfg_load_q && dut.cfg_hold_q == cfg_target)) begin
        hsync();
      end
      repeat (k) @(posedge core_clk);
      core_reset_pulse();
      settle();
      if (!cfg_valid || {cfg_crlf, cfg_enable, cfg_delim} != cfg_target) begin
        fail($sformatf("core reset at cycle %0d: core holds valid %b 0x%03h, expected 0x%03h",
                       k, cfg_valid, {cfg_crlf, cfg_enable, cfg_delim}, cfg_target));
      end
    end

    // Sweep the core reset over a snapshot transfer
    $display("[regs_tb] core reset through a snapshot transfer");
    for (int k = 0; k < 36; k++) begin
      @(posedge core_clk);
      #1;
      while (!dut.u_core.snap_load) begin
        @(posedge core_clk);
        #1;
      end
      repeat (k) @(posedge core_clk);
      core_reset_pulse();
      settle();
      read_reg(ADDR_STATUS, value);
      if (value[0] !== 1'b1) begin
        fail($sformatf("core reset at cycle %0d: STATUS 0x%08h after the bound", k, value));
      end
    end

    // Sweep hresetn over a snapshot transfer
    $display("[regs_tb] hresetn through a snapshot transfer");
    for (int k = 0; k < 28; k++) begin
      @(posedge core_clk);
      #1;
      while (!dut.u_core.snap_load) begin
        @(posedge core_clk);
        #1;
      end
      hsync();
      repeat (k / 2) hsync();
      hreset_pulse(100 + (k * 1231) % 2200);
      settle();
      read_reg(ADDR_STATUS, value);
      if (value[0] !== 1'b1 || dut.snap_q[31:0] == 32'd0) begin
        fail($sformatf("hresetn at cycle %0d: no snapshot after the bound (STATUS 0x%08h)", k / 2, value));
      end
    end

    // Reset the bus during a read wait state
    $display("[regs_tb] hresetn during a read");
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b0;
    ahb_haddr  = ADDR_INFO;
    ahb_hsize  = 3'd2;
    hsync();
    drive_idle();
    if (ahb_hreadyout !== 1'b0) begin
      fail("read did not insert a wait state");
    end
    hreset_pulse(600);
    add_read(ADDR_INFO);
    add_read(ADDR_CTRL);
    run_xfers();
    check_xfers("after hresetn in a read");

    traffic_on = 1'b0;
    snap_check_on = 1'b0;
    cfg_check_on = 1'b0;
    settle();

    // Report the result
    $display("[regs_tb] W1C races met %0d, mixed configurations %0d, torn snapshots %0d, unsafe captures %0d",
             drop_race_seen, cfg_mix_seen, tear_seen, unsafe_seen);
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
