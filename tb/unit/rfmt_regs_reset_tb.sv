// Register file partial hresetn testbench

`timescale 1ps/1ps

module rfmt_regs_reset_tb;

  localparam int     NUM_LANES = 3;
  localparam longint HCLK_PERIOD_PS = 2500;
  localparam longint HCLK_FIRST_PS = 1250;
  localparam longint CORE_PERIOD_PS = 1000;
  localparam longint DRIVE_PS = 200;
  localparam int     CORE_RESET_CYCLES = 16;
  localparam longint CFG_BOUND_PS = 64 * CORE_PERIOD_PS + 8 * HCLK_PERIOD_PS;
  localparam longint CROSSING_BOUND_PS = 1000;
  localparam longint SIM_LIMIT_PS = 64'd20_000_000_000;

  // The minimum hresetn of 16 core_clk cycles is 6.4 hclk cycles, so every flop sees 7 low edges
  localparam int HRESET_EDGES = 7;

  localparam int GROUPS = 6;
  localparam int SUBSETS = 1 << GROUPS;
  localparam int PHASES = 9;
  localparam int FIRST_OFFSET = 4;
  localparam int PRINT_LIMIT = 40;

  localparam int SWEEP_ASSERT = 0;
  localparam int SWEEP_RELEASE = 1;

  localparam int GROUP_REQ = 0;
  localparam int GROUP_LOAD = 1;
  localparam int GROUP_ACK1 = 2;
  localparam int GROUP_ACK2 = 3;
  localparam int GROUP_HOLD = 4;
  localparam int GROUP_REGS = 5;

  // Configurations as {crlf, enable, delimiter}, with every field different in each
  localparam logic [9:0] CFG_RESET = {1'b0, 1'b1, 8'h2C};
  localparam logic [9:0] CFG_NEW   = {1'b1, 1'b1, 8'h7C};
  localparam logic [9:0] CFG_FIRST = {1'b1, 1'b0, 8'h3B};
  localparam logic [9:0] CFG_OTHER = {1'b0, 1'b0, 8'h09};

  localparam logic [11:0] ADDR_CTRL  = 12'h000;
  localparam logic [11:0] ADDR_DELIM = 12'h004;

  // Step core_clk in 60 ps from 10 ps to 490 ps after an hclk edge, clear of the deposit and
  // sample points. Half a core period covers the transfers swept here:
  // with the first core edge under 500 ps after a request a handshake round takes 8 hclk cycles
  // (20 core cycles), and with it later a round takes 9 and the next one falls back under 500 ps.
  function automatic longint phase_ps(input int index);
    return 10 + 60 * index;
  endfunction

  function automatic string group_name(input int group);
    case (group)
      GROUP_REQ:  return "req";
      GROUP_LOAD: return "load";
      GROUP_ACK1: return "ack1";
      GROUP_ACK2: return "ack2";
      GROUP_HOLD: return "hold";
      default:    return "ctrl/delim";
    endcase
  endfunction

  function automatic string subset_name(input int subset);
    string text;
    text = "";
    for (int group = 0; group < GROUPS; group++) begin
      if (subset[group]) begin
        text = (text == "") ? group_name(group) : {text, ",", group_name(group)};
      end
    end
    if (text == "") begin
      return "{}";
    end
    return {"{", text, "}"};
  endfunction

  function automatic string sweep_name(input int sweep);
    if (sweep == SWEEP_ASSERT) begin
      return "early assertion";
    end
    return "early release";
  endfunction

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  function automatic longint edge_ps(input longint edge_index);
    return HCLK_FIRST_PS + edge_index * HCLK_PERIOD_PS;
  endfunction

  function automatic longint last_edge();
    return (now_ps() - HCLK_FIRST_PS) / HCLK_PERIOD_PS;
  endfunction

  task automatic wait_until(input longint time_ps);
    if (time_ps > now_ps()) begin
      #(time_ps - now_ps());
    end
  endtask

  // Generate the clocks

  logic   hclk = 1'b0;
  logic   core_clk = 1'b0;
  longint core_phase_ps = 10;

  always #(HCLK_PERIOD_PS / 2) hclk = ~hclk;

  // Rise on the grid of the current phase after at least half a period low.
  // A phase change therefore only stretches one low phase of core_clk.
  always begin
    longint rise_ps;
    rise_ps = now_ps() + CORE_PERIOD_PS / 2;
    rise_ps += (((HCLK_FIRST_PS + core_phase_ps - rise_ps) % CORE_PERIOD_PS) + CORE_PERIOD_PS)
               % CORE_PERIOD_PS;
    #(rise_ps - now_ps());
    core_clk = 1'b1;
    #(CORE_PERIOD_PS / 2);
    core_clk = 1'b0;
  end

  // Connect the register file

  logic        hresetn = 1'b0;
  logic        core_rst = 1'b1;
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
    .ev_batch_ok   (1'b0),
    .ev_batch_rows (7'd0),
    .ev_batch_drop (1'b0),
    .ev_drop_cause (3'd0),
    .ev_word       (1'b0),
    .core_idle     (1'b1)
  );

  // Count failures

  string case_label = "start-up";
  int    failures = 0;
  int    case_failures = 0;
  int    mixed_seen = 0;
  int    torn_seen = 0;
  int    busy_seen = 0;
  int    early_seen = 0;
  int    late_seen = 0;
  int    failed_cases = 0;

  task automatic fail(inout int kind_count, input string message);
    kind_count++;
    failures++;
    case_failures++;
    if (failures <= PRINT_LIMIT) begin
      $display("FAIL at %0t ps, %s: %s", $time, case_label, message);
    end else if (failures == PRINT_LIMIT + 1) begin
      $display("[regs_reset_tb] further failures are counted but not printed");
    end
  endtask

  // Track the configurations that the core may hold

  logic [9:0] allowed_cfg [3];
  int         allowed_count = 0;

  function automatic logic is_allowed(input logic [9:0] cfg);
    for (int i = 0; i < allowed_count; i++) begin
      if (cfg === allowed_cfg[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string allowed_text();
    string text;
    text = "";
    for (int i = 0; i < allowed_count; i++) begin
      text = {text, (i == 0) ? "" : ", ", $sformatf("0x%03h", allowed_cfg[i])};
    end
    return text;
  endfunction

  function automatic void allow(input logic [9:0] first, input logic [9:0] second, input logic [9:0] third,
                                input int count);
    allowed_cfg[0] = first;
    allowed_cfg[1] = second;
    allowed_cfg[2] = third;
    allowed_count = count;
  endfunction

  function automatic logic [9:0] core_cfg();
    return {cfg_crlf, cfg_enable, cfg_delim};
  endfunction

  // Watch the sending half after each hclk edge and its deposits

  logic       watch_on = 1'b0;
  logic [9:0] hold_seen = '0;
  logic [9:0] hold_before = '0;
  logic       req_seen = 1'b0;
  longint     hold_change_ps = -1_000_000;
  longint     capture_ps = -1_000_000;
  longint     hclk_checks = 0;

  always @(posedge hclk) begin
    longint edge_time;
    logic   core_busy;

    #2;
    edge_time = now_ps() - 2;
    core_busy = dut.u_core.u_cfg_req_sync.stage1_q[0] | dut.u_core.u_cfg_req_sync.stage2_q[0]
                | dut.u_core.cfg_ack_q;
    if (watch_on) begin
      hclk_checks++;
      if (dut.cfg_hold_q !== hold_seen) begin
        if (req_seen || core_busy) begin
          fail(busy_seen, $sformatf("holding register changed from 0x%03h to 0x%03h while the transfer was busy (request %b, core request sync %b%b, core ack %b)",
                                    hold_seen, dut.cfg_hold_q, req_seen,
                                    dut.u_core.u_cfg_req_sync.stage1_q[0],
                                    dut.u_core.u_cfg_req_sync.stage2_q[0], dut.u_core.cfg_ack_q));
        end
        if (edge_time - capture_ps < CROSSING_BOUND_PS) begin
          fail(torn_seen, $sformatf("holding register changed %0d ps after a core capture",
                                    edge_time - capture_ps));
        end
        hold_before = hold_seen;
        hold_change_ps = edge_time;
      end
      if (dut.cfg_req_q && !req_seen && edge_time - hold_change_ps < HCLK_PERIOD_PS) begin
        fail(early_seen, $sformatf("request rose %0d ps after its holding register changed",
                                   edge_time - hold_change_ps));
      end
    end
    hold_seen = dut.cfg_hold_q;
    req_seen = dut.cfg_req_q;
  end

  // Check the core configuration after every core_clk edge.
  // A zero-delay capture never mixes bits, so a capture within the crossing's 1.0 ns
  // max-delay bound of a holding-register change is counted as torn.
  longint core_checks = 0;
  longint captures = 0;

  always @(posedge core_clk) begin
    longint edge_time;
    logic   capture_edge;

    capture_edge = dut.u_core.cfg_capture;
    #1;
    edge_time = now_ps() - 1;
    if (watch_on) begin
      core_checks++;
      if (cfg_valid !== 1'b1 || !is_allowed(core_cfg())) begin
        fail(mixed_seen, $sformatf("core uses valid %b crlf %b enable %b delim 0x%02h (0x%03h), allowed %s",
                                   cfg_valid, cfg_crlf, cfg_enable, cfg_delim, core_cfg(), allowed_text()));
      end
      if (capture_edge) begin
        captures++;
        capture_ps = edge_time;
        if (edge_time - hold_change_ps < CROSSING_BOUND_PS) begin
          fail(torn_seen, $sformatf("core captured %0d ps after the holding register changed from 0x%03h to 0x%03h",
                                    edge_time - hold_change_ps, hold_before, dut.cfg_hold_q));
        end
      end
    end
  end

  // Stop a hung run
  initial begin
    #(SIM_LIMIT_PS);
    $display("BENCH FAIL: time-out at %0t ps, %s", $time, case_label);
    $fatal(1);
  end

  // Drive the bus

  task automatic drive_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_haddr  = 12'hFFF;
    ahb_hsize  = 3'd2;
  endtask

  // Write CTRL and DELIM back to back from the next drive point.
  // DELIM takes its value four edges after the edge before that drive point.
  task automatic write_config(input logic [9:0] cfg);
    longint start_edge;

    start_edge = last_edge();
    wait_until(edge_ps(start_edge) + DRIVE_PS);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    ahb_haddr  = ADDR_CTRL;
    wait_until(edge_ps(start_edge + 1) + DRIVE_PS);
    ahb_haddr  = ADDR_DELIM;
    ahb_hwdata = {30'd0, cfg[9], cfg[8]};
    wait_until(edge_ps(start_edge + 2) + DRIVE_PS);
    drive_idle();
    ahb_hwdata = {24'd0, cfg[7:0]};
    wait_until(edge_ps(start_edge + 3) + DRIVE_PS);
    ahb_hwdata = 32'h0;
  endtask

  // Wait for the next rise of the configuration request and return its edge
  task automatic wait_request(output longint request_edge);
    logic   prior;
    longint first_edge;

    request_edge = -1;
    prior = dut.cfg_req_q;
    first_edge = last_edge() + 1;
    for (longint edge_index = first_edge; edge_index < first_edge + 64; edge_index++) begin
      wait_until(edge_ps(edge_index) + 3);
      if (dut.cfg_req_q && !prior) begin
        request_edge = edge_index;
        return;
      end
      prior = dut.cfg_req_q;
    end
  endtask

  // Wait for a configuration at the core within the write bound
  task automatic wait_core(input logic [9:0] cfg, input longint from_ps, output logic arrived);
    arrived = 1'b0;
    while (now_ps() - from_ps <= CFG_BOUND_PS) begin
      if (cfg_valid === 1'b1 && core_cfg() === cfg) begin
        arrived = 1'b1;
        return;
      end
      @(posedge core_clk);
      #3;
    end
  endtask

  // Sample the hclk-side transfer state just before an edge

  typedef struct packed {
    logic       req;
    logic       load;
    logic       ack1;
    logic       ack2;
    logic [9:0] hold;
    logic       enable;
    logic       crlf;
    logic [7:0] delim;
    logic       write_ctrl;
    logic       write_delim;
    logic [7:0] wdata;
    logic       core_ack;
  } state_t;

  function automatic state_t sample_state();
    state_t state;
    state.req         = dut.cfg_req_q;
    state.load        = dut.cfg_load_q;
    state.ack1        = dut.u_cfg_ack_sync.stage1_q[0];
    state.ack2        = dut.u_cfg_ack_sync.stage2_q[0];
    state.hold        = dut.cfg_hold_q;
    state.enable      = dut.ctrl_enable_q;
    state.crlf        = dut.ctrl_crlf_q;
    state.delim       = dut.delim_q;
    state.write_ctrl  = dut.write_ctrl;
    state.write_delim = dut.write_delim;
    state.wdata       = dut.wdata_q;
    state.core_ack    = dut.cfg_ack;
    return state;
  endfunction

  // Count the deposits that change a flop, so that the report shows the cases that differ from a whole reset
  int deposit_changes = 0;

  function automatic void note_change(input logic [9:0] was, input logic [9:0] value);
    if (was !== value) begin
      deposit_changes++;
    end
  endfunction

  // Put the reset values into the groups that sampled an early assertion.
  // The holding register has no reset, so its group keeps the value from before the edge.
  task automatic deposit_reset(input int subset, input state_t prior);
    if (subset[GROUP_REQ]) begin
      note_change(10'(dut.cfg_req_q), 10'(1'b0));
      dut.cfg_req_q = 1'b0;
    end
    if (subset[GROUP_LOAD]) begin
      note_change(10'(dut.cfg_load_q), 10'(1'b0));
      dut.cfg_load_q = 1'b0;
    end
    if (subset[GROUP_ACK1]) begin
      note_change(10'(dut.u_cfg_ack_sync.stage1_q), 10'(1'b0));
      dut.u_cfg_ack_sync.stage1_q = 1'b0;
    end
    if (subset[GROUP_ACK2]) begin
      note_change(10'(dut.u_cfg_ack_sync.stage2_q), 10'(1'b0));
      dut.u_cfg_ack_sync.stage2_q = 1'b0;
    end
    if (subset[GROUP_HOLD]) begin
      note_change(dut.cfg_hold_q, prior.hold);
      dut.cfg_hold_q = prior.hold;
    end
    if (subset[GROUP_REGS]) begin
      note_change({dut.ctrl_crlf_q, dut.ctrl_enable_q, dut.delim_q}, CFG_RESET);
      dut.ctrl_enable_q = 1'b1;
      dut.ctrl_crlf_q   = 1'b0;
      dut.delim_q       = 8'h2C;
    end
  endtask

  // Put the out-of-reset next values into the groups that sampled an early release
  task automatic deposit_next(input int subset, input state_t prior);
    logic load_next;

    load_next = ~prior.req & ~prior.load & ~prior.ack2;
    if (subset[GROUP_REQ]) begin
      note_change(10'(dut.cfg_req_q), 10'(prior.load | (~prior.ack2 & prior.req)));
      dut.cfg_req_q = prior.load | (~prior.ack2 & prior.req);
    end
    if (subset[GROUP_LOAD]) begin
      note_change(10'(dut.cfg_load_q), 10'(load_next));
      dut.cfg_load_q = load_next;
    end
    if (subset[GROUP_ACK1]) begin
      note_change(10'(dut.u_cfg_ack_sync.stage1_q), 10'(prior.core_ack));
      dut.u_cfg_ack_sync.stage1_q = prior.core_ack;
    end
    if (subset[GROUP_ACK2]) begin
      note_change(10'(dut.u_cfg_ack_sync.stage2_q), 10'(prior.ack1));
      dut.u_cfg_ack_sync.stage2_q = prior.ack1;
    end
    if (subset[GROUP_HOLD] && load_next) begin
      note_change(dut.cfg_hold_q, {prior.crlf, prior.enable, prior.delim});
      dut.cfg_hold_q = {prior.crlf, prior.enable, prior.delim};
    end
    if (subset[GROUP_REGS]) begin
      if (prior.write_ctrl) begin
        note_change(10'({dut.ctrl_crlf_q, dut.ctrl_enable_q}), 10'(prior.wdata[1:0]));
        dut.ctrl_enable_q = prior.wdata[0];
        dut.ctrl_crlf_q   = prior.wdata[1];
      end
      if (prior.write_delim) begin
        note_change(10'(dut.delim_q), 10'(prior.wdata));
        dut.delim_q = prior.wdata;
      end
    end
  endtask

  // Assert hresetn at an edge and release it HRESET_EDGES edges later.
  // In the assertion sweep the subset samples the reset one edge before the other flops,
  // and in the release sweep the subset leaves it one edge before them.
  task automatic pulse_reset(input int sweep, input int subset, input longint assert_edge);
    state_t prior;
    longint release_edge;

    wait_until(edge_ps(assert_edge) - 2);
    prior = sample_state();
    if (sweep == SWEEP_RELEASE) begin
      hresetn = 1'b0;
    end
    wait_until(edge_ps(assert_edge) + 1);
    if (sweep == SWEEP_ASSERT) begin
      deposit_reset(subset, prior);
      hresetn = 1'b0;
    end

    release_edge = assert_edge + HRESET_EDGES;
    wait_until(edge_ps(release_edge) - 2);
    prior = sample_state();
    wait_until(edge_ps(release_edge) + 1);
    if (sweep == SWEEP_RELEASE) begin
      deposit_next(subset, prior);
    end
    hresetn = 1'b1;
  endtask

  // Run one reset case from a core that holds old_cfg

  logic [9:0] current_cfg;
  int         cases = 0;
  int         changed_cases = 0;

  function automatic logic [9:0] next_cfg(input logic [9:0] cfg);
    return (cfg == CFG_FIRST) ? CFG_OTHER : CFG_FIRST;
  endfunction

  task automatic run_case(input int sweep, input int subset, input int offset);
    logic [9:0] old_cfg;
    logic [9:0] post_cfg;
    longint     request_edge;
    longint     assert_edge;
    longint     release_ps;
    longint     write_ps;
    logic       arrived;
    int         changes_before;

    old_cfg = current_cfg;
    post_cfg = next_cfg(old_cfg);
    case_failures = 0;
    changes_before = deposit_changes;
    allow(old_cfg, CFG_NEW, CFG_RESET, 3);

    // Write the new configuration while the old one is in flight
    wait_request(request_edge);
    if (request_edge < 0) begin
      fail(late_seen, "no configuration request before the write");
      return;
    end
    write_config(CFG_NEW);

    // Reset part of the flops at the chosen edge
    assert_edge = request_edge + offset;
    pulse_reset(sweep, subset, assert_edge);

    // Expect the reset configuration at the core
    release_ps = edge_ps(assert_edge + HRESET_EDGES + 1);
    wait_core(CFG_RESET, release_ps, arrived);
    if (!arrived) begin
      fail(late_seen, $sformatf("reset configuration not at the core %0d ps after the release, core holds 0x%03h",
                                CFG_BOUND_PS, core_cfg()));
      wait_core(CFG_RESET, now_ps(), arrived);
    end
    allow(CFG_RESET, post_cfg, post_cfg, 2);

    // Write again and expect the whole value at the core
    wait_request(request_edge);
    if (request_edge < 0) begin
      fail(late_seen, "no configuration request after the reset");
      request_edge = last_edge();
    end
    write_config(post_cfg);
    write_ps = edge_ps(request_edge + 3);
    wait_core(post_cfg, write_ps, arrived);
    if (!arrived) begin
      fail(late_seen, $sformatf("write of 0x%03h after the reset not at the core within %0d ps, core holds 0x%03h",
                                post_cfg, CFG_BOUND_PS, core_cfg()));
      wait_core(post_cfg, now_ps(), arrived);
    end
    allow(post_cfg, post_cfg, post_cfg, 1);
    current_cfg = post_cfg;

    cases++;
    if (deposit_changes != changes_before) begin
      changed_cases++;
    end
    if (case_failures != 0) begin
      failed_cases++;
    end
  endtask

  // Time one transfer of the new configuration without a reset

  int first_offset;
  int last_offset;

  task automatic calibrate();
    longint     request_edge;
    longint     regs_edge;
    longint     load_edge;
    longint     new_request_edge;
    longint     next_load_edge;
    longint     capture_time;
    longint     captures_before;
    logic [9:0] old_cfg;
    logic       arrived;

    old_cfg = current_cfg;
    allow(old_cfg, CFG_NEW, CFG_NEW, 2);
    regs_edge = -1;
    load_edge = -1;
    new_request_edge = -1;
    next_load_edge = -1;
    capture_time = -1;

    wait_request(request_edge);
    write_config(CFG_NEW);
    for (longint edge_index = request_edge + 4; edge_index < request_edge + 64 && next_load_edge < 0; edge_index++) begin
      wait_until(edge_ps(edge_index) + 3);
      if (regs_edge < 0 && {dut.ctrl_crlf_q, dut.ctrl_enable_q, dut.delim_q} == CFG_NEW) begin
        regs_edge = edge_index;
      end
      if (load_edge < 0 && dut.cfg_hold_q == CFG_NEW) begin
        load_edge = edge_index;
        captures_before = captures;
      end else if (load_edge >= 0 && new_request_edge < 0 && dut.cfg_req_q) begin
        new_request_edge = edge_index;
      end else if (new_request_edge >= 0 && capture_time < 0 && captures != captures_before) begin
        capture_time = capture_ps;
      end else if (new_request_edge >= 0 && dut.cfg_load_q) begin
        next_load_edge = edge_index;
      end
    end
    if (regs_edge < 0 || load_edge < 0 || new_request_edge < 0 || capture_time < 0 || next_load_edge < 0) begin
      $display("BENCH FAIL: the new configuration did not complete a transfer, %s", case_label);
      $fatal(1);
    end

    first_offset = FIRST_OFFSET;
    last_offset = int'(next_load_edge - request_edge) + 1;
    $display("[regs_reset_tb] %s: old request +0, CTRL/DELIM +%0d, load +%0d, request +%0d, capture +%0d ps, next load +%0d, reset edges +%0d to +%0d",
             case_label, regs_edge - request_edge, load_edge - request_edge, new_request_edge - request_edge,
             capture_time - edge_ps(request_edge), next_load_edge - request_edge, first_offset, last_offset);

    // Return to a configuration other than the new one
    wait_core(CFG_NEW, now_ps(), arrived);
    allow(CFG_NEW, next_cfg(old_cfg), CFG_NEW, 2);
    wait_request(request_edge);
    write_config(next_cfg(old_cfg));
    wait_core(next_cfg(old_cfg), edge_ps(request_edge + 3), arrived);
    if (!arrived) begin
      $display("BENCH FAIL: configuration 0x%03h not at the core after calibration", next_cfg(old_cfg));
      $fatal(1);
    end
    current_cfg = next_cfg(old_cfg);
    allow(current_cfg, current_cfg, current_cfg, 1);
  endtask

  // Run the sweeps.
  // The snapshot crossing is not swept, because its holding register is loaded under core_rst,
  // a core_clk register that every sending flop samples at the same edge.

  initial begin
    int   phase_failures;
    int   phase_cases;
    int   phase_changed;
    int   offsets_total;
    logic arrived;

    drive_idle();
    offsets_total = 0;

    // Apply the power-up resets
    $display("[regs_reset_tb] power-up resets");
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #100;
    core_rst = 1'b0;
    repeat (HRESET_EDGES) @(posedge hclk);
    #(DRIVE_PS);
    hresetn = 1'b1;
    wait_core(CFG_RESET, now_ps(), arrived);
    if (!arrived) begin
      $display("BENCH FAIL: reset configuration not at the core after power-up");
      $fatal(1);
    end

    // Start from the first configuration
    hold_seen = dut.cfg_hold_q;
    req_seen = dut.cfg_req_q;
    allow(CFG_RESET, CFG_FIRST, CFG_FIRST, 2);
    watch_on = 1'b1;
    write_config(CFG_FIRST);
    wait_core(CFG_FIRST, now_ps(), arrived);
    if (!arrived) begin
      $display("BENCH FAIL: first configuration not at the core");
      $fatal(1);
    end
    current_cfg = CFG_FIRST;
    allow(current_cfg, current_cfg, current_cfg, 1);

    for (int phase = 0; phase < PHASES; phase++) begin
      core_phase_ps = phase_ps(phase);
      repeat (4) @(posedge hclk);
      case_label = $sformatf("phase %0d ps", core_phase_ps);
      calibrate();
      offsets_total += last_offset - first_offset + 1;

      for (int sweep = SWEEP_ASSERT; sweep <= SWEEP_RELEASE; sweep++) begin
        phase_failures = failures;
        phase_cases = cases;
        phase_changed = changed_cases;

        for (int subset = 0; subset < SUBSETS; subset++) begin
          for (int offset = first_offset; offset <= last_offset; offset++) begin
            case_label = $sformatf("phase %0d ps, %s at edge +%0d, subset %s", core_phase_ps,
                                   sweep_name(sweep), offset, subset_name(subset));
            run_case(sweep, subset, offset);
          end
        end
        $display("[regs_reset_tb] phase %0d ps, %s: %0d subsets x %0d edges, %0d cases, %0d with a flop changed by the deposit, %0d failures",
                 core_phase_ps, sweep_name(sweep), SUBSETS, last_offset - first_offset + 1,
                 cases - phase_cases, changed_cases - phase_changed, failures - phase_failures);
      end
    end

    // Report the result
    watch_on = 1'b0;
    $display("[regs_reset_tb] core-edge checks %0d, hclk-edge checks %0d, captures %0d, cases changed by a deposit %0d",
             core_checks, hclk_checks, captures, changed_cases);
    if (failures == 0) begin
      $display("BENCH PASS: %0d cases (%0d phases, 2 sweeps, %0d subsets, %0d reset edges over the phases), %0d core-edge checks, %0d captures, 0 failures",
               cases, PHASES, SUBSETS, offsets_total, core_checks, captures);
      $finish;
    end else begin
      $display("BENCH FAIL: %0d failures in %0d of %0d cases (mixed %0d, torn %0d, busy %0d, early request %0d, late %0d), %0d core-edge checks, %0d captures",
               failures, failed_cases, cases, mixed_seen, torn_seen, busy_seen, early_seen, late_seen,
               core_checks, captures);
      $fatal(1);
    end
  end

endmodule
