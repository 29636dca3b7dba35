// Four-state reset check of rfmt

`timescale 1ps/1ps

module rfmt_xcheck_tb;

  localparam int CORE_HALF_PS = 500;
  localparam int HCLK_HALF_PS = 1250;
  localparam int CHECK_CYCLES = 600;
  localparam int TIMEOUT_CYCLES = 5000;

  // Generate the clocks

  reg core_clk = 1'b0;
  reg hclk = 1'b0;

  always #(CORE_HALF_PS) core_clk = ~core_clk;

  initial begin
    #377;
    forever #(HCLK_HALF_PS) hclk = ~hclk;
  end

  // Hold every input at its idle value

  reg          core_rst_n = 1'b1;
  reg          hresetn = 1'b1;
  reg  [255:0] col_tdata = 256'd0;
  reg          col_tvalid = 1'b0;
  reg          col_tlast = 1'b0;
  reg          csv_tready = 1'b1;
  reg          ahb_hsel = 1'b0;
  reg  [11:0]  ahb_haddr = 12'd0;
  reg  [1:0]   ahb_htrans = 2'd0;
  reg          ahb_hwrite = 1'b0;
  reg  [2:0]   ahb_hsize = 3'd2;
  reg  [31:0]  ahb_hwdata = 32'd0;
  reg          scan_en = 1'b0;
  reg          scan_mode = 1'b0;
  reg  [15:0]  scan_in = 16'd0;

  wire         col_tready;
  wire [255:0] csv_tdata;
  wire [31:0]  csv_tkeep;
  wire         csv_tvalid;
  wire         csv_tlast;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [15:0]  scan_out;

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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Read the options

  integer core_reset_cycles;
  integer hreset_cycles;
  reg     idle_run;
  reg     skip_core_reset;

  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin
      core_reset_cycles = 16;
    end
    if (!$value$plusargs("hreset_cycles=%d", hreset_cycles)) begin
      hreset_cycles = 7;
    end
    idle_run = $test$plusargs("idle");
    skip_core_reset = $test$plusargs("skip_core_reset");
  end

  // Check for X and Z

  reg     core_check_on = 1'b0;
  reg     bus_check_on = 1'b0;
  integer x_errors = 0;

  // Sample in the middle of each cycle, away from every edge
  always @(negedge core_clk) begin
    if (core_check_on && (^{col_tready, csv_tvalid, csv_tlast, csv_tkeep, scan_out}) === 1'bx) begin
      x_errors = x_errors + 1;
      if (x_errors <= 10) begin
        $display("XCHECK FAIL at %0t ps: core outputs col_tready %b csv_tvalid %b csv_tlast %b csv_tkeep %h scan_out %h",
                 $time, col_tready, csv_tvalid, csv_tlast, csv_tkeep, scan_out);
      end
    end
  end

  always @(negedge hclk) begin
    if (bus_check_on && (^{ahb_hreadyout, ahb_hresp}) === 1'bx) begin
      x_errors = x_errors + 1;
      if (x_errors <= 10) begin
        $display("XCHECK FAIL at %0t ps: bus outputs ahb_hreadyout %b ahb_hresp %b",
                 $time, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  // Both resets at their minimum lengths, with the core reset asserted between edges
  task apply_resets;
    begin
      core_check_on = 1'b0;
      bus_check_on = 1'b0;
      @(posedge core_clk);
      #(CORE_HALF_PS / 3);
      core_rst_n = skip_core_reset;
      @(posedge hclk);
      #100;
      hresetn = 1'b0;
      fork
        begin
          repeat (core_reset_cycles) @(posedge core_clk);
          #(CORE_HALF_PS / 2);
          core_rst_n = 1'b1;
          core_check_on = 1'b1;
        end
        begin
          repeat (hreset_cycles) @(posedge hclk);
          #100;
          hresetn = 1'b1;
          bus_check_on = 1'b1;
        end
      join
      $display("[xcheck] resets released at %0t ps (core %0d cycles, hclk %0d cycles)",
               $time, core_reset_cycles, hreset_cycles);
    end
  endtask

  // Read one register over AHB
  task ahb_read;
    input  [11:0] addr;
    output [31:0] data;
    begin
      @(posedge hclk);
      #100;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'd2;
      ahb_haddr = addr;
      ahb_hwrite = 1'b0;
      @(posedge hclk);
      #100;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'd0;
      while (ahb_hreadyout !== 1'b1) begin
        @(posedge hclk);
        #100;
      end
      data = ahb_hrdata;
    end
  endtask

  // Send one beat once the block takes it
  task send_beat;
    input [255:0] data;
    input         last;
    integer       waited;
    begin
      col_tdata = data;
      col_tlast = last;
      col_tvalid = 1'b1;
      waited = 0;
      @(posedge core_clk);
      while (col_tready !== 1'b1) begin
        waited = waited + 1;
        if (waited > TIMEOUT_CYCLES) begin
          $display("XCHECK FAIL: col_tready stayed low for %0d cycles", waited);
          $finish;
        end
        @(posedge core_clk);
      end
      #100;
      col_tvalid = 1'b0;
      col_tlast = 1'b0;
      col_tdata = 256'd0;
    end
  endtask

  // Count the CSV words and batches

  integer words_seen = 0;
  integer batches_seen = 0;

  always @(posedge core_clk) begin
    if (csv_tvalid === 1'b1 && csv_tready === 1'b1) begin
      words_seen = words_seen + 1;
      if (csv_tlast === 1'b1) begin
        batches_seen = batches_seen + 1;
      end
    end
  end

  // Send a numeric batch and a string batch
  task send_traffic;
    reg [255:0] beat;
    integer     i;
    begin
      // Send 8 rows of two INT32 columns
      beat = 256'd0;
      beat[6:0] = 7'd8;
      beat[12:8] = 5'd2;
      send_beat(beat, 1'b0);
      send_beat(256'd0, 1'b0);
      for (i = 0; i < 8; i = i + 1) begin
        beat[32*i +: 32] = i * 1000 - 3;
      end
      send_beat(beat, 1'b0);
      send_beat(~beat, 1'b1);

      // Send 2 rows of one STRING column over a 5-byte heap
      beat = 256'd0;
      beat[6:0] = 7'd2;
      beat[12:8] = 5'd1;
      beat[26:16] = 11'd5;
      beat[66:64] = 3'd4;
      send_beat(beat, 1'b0);
      send_beat(256'd0, 1'b0);
      beat = 256'd0;
      beat[31:0] = {16'd2, 16'd0};
      beat[63:32] = {16'd3, 16'd2};
      send_beat(beat, 1'b0);
      beat = 256'd0;
      beat[39:0] = "edcba";
      send_beat(beat, 1'b1);
    end
  endtask

  // Run the case

  reg [31:0] status;
  integer    waited;

  initial begin
    if (idle_run) begin
      csv_tready = 1'b0;
    end
    $display("[xcheck] %s run, csv_tready %b", idle_run ? "idle" : "power-up", csv_tready);
    apply_resets;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    $display("[xcheck] %0d core cycles after reset checked", CHECK_CYCLES);

    if (idle_run) begin
      // Run traffic through, then go idle with csv_tready low
      csv_tready = 1'b1;
      send_traffic;
      waited = 0;
      while (batches_seen < 2 && waited < TIMEOUT_CYCLES) begin
        @(posedge core_clk);
        waited = waited + 1;
      end
      $display("[xcheck] traffic done, %0d words in %0d batches", words_seen, batches_seen);
      if (batches_seen < 2) begin
        x_errors = x_errors + 1;
        $display("XCHECK FAIL: traffic did not drain");
      end
      #100;
      csv_tready = 1'b0;
      repeat (200) @(posedge core_clk);
      ahb_read(12'h008, status);
      $display("[xcheck] STATUS before the idle reset 0x%08h", status);
      if (status !== 32'd3) begin
        x_errors = x_errors + 1;
        $display("XCHECK FAIL: block not idle and ready before the idle reset");
      end

      // Reset again with every gate enable low
      apply_resets;
      repeat (CHECK_CYCLES) @(posedge core_clk);
      $display("[xcheck] %0d core cycles after the idle reset checked", CHECK_CYCLES);
    end

    // Check INFO for a known lane count
    ahb_read(12'h020, status);
    if ((^status) === 1'bx || status[31:4] !== 28'h5246_000 || status[3:0] < 4'd2 || status[3:0] > 4'd4) begin
      x_errors = x_errors + 1;
      $display("XCHECK FAIL: INFO read 0x%08h", status);
    end

    if (x_errors != 0) begin
      $display("XCHECK FAIL: %0d samples with X or Z", x_errors);
      $finish;
    end
    $display("XCHECK PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #(50_000_000);
    $display("XCHECK FAIL: time-out");
    $finish;
  end

endmodule
