// Register file

module rfmt_regs
  import rfmt_pkg::*;
#(
  parameter int NUM_LANES = 3
) (
  // AHB-Lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // core side
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        test_en,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic        cfg_crlf,
  output logic [7:0]  cfg_delim,
  input  logic        ev_batch_ok,
  input  logic [6:0]  ev_batch_rows,
  input  logic        ev_batch_drop,
  input  logic [2:0]  ev_drop_cause,
  input  logic        ev_word,
  input  logic        core_idle
);

  localparam logic [9:0] INDEX_CTRL    = 10'd0;
  localparam logic [9:0] INDEX_DELIM   = 10'd1;
  localparam logic [9:0] INDEX_STATUS  = 10'd2;
  localparam logic [9:0] INDEX_ERROR   = 10'd3;
  localparam logic [9:0] INDEX_BATCHES = 10'd4;
  localparam logic [9:0] INDEX_DROPPED = 10'd5;
  localparam logic [9:0] INDEX_ROWS    = 10'd6;
  localparam logic [9:0] INDEX_WORDS   = 10'd7;
  localparam logic [9:0] INDEX_INFO    = 10'd8;

  localparam logic [31:0] INFO_VALUE = {16'h5246, 12'd0, 4'(NUM_LANES)};

  logic rst;

  assign rst = ~hresetn;

  // Capture the bus

  logic       sel_q;
  logic       trans_q;
  logic       ready_q;
  logic [2:0] size_q;
  logic       write_q;
  logic [9:0] index_q;
  logic [7:0] wdata_q;

  always_ff @(posedge hclk) begin
    if (rst) begin
      sel_q   <= 1'b0;
      trans_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      sel_q   <= ahb_hsel;
      trans_q <= ahb_htrans[1];
      ready_q <= ahb_hready;
    end
  end

  always_ff @(posedge hclk) begin
    size_q  <= ahb_hsize;
    write_q <= ahb_hwrite;
    index_q <= ahb_haddr[11:2];
    wdata_q <= ahb_hwdata[7:0];
  end

  // Decode the data phase

  logic data_phase;
  logic data_write;
  logic data_read;

  assign data_phase = sel_q & ready_q & trans_q;
  assign data_write = data_phase & (size_q == 3'd2) & write_q;
  assign data_read  = data_phase & (size_q == 3'd2) & ~write_q;

  // Write one cycle after the data phase

  logic       write_pending_q;
  logic [9:0] write_index_q;
  logic       write_ctrl;
  logic       write_delim;
  logic       write_error;

  always_ff @(posedge hclk) begin
    if (rst) begin
      write_pending_q <= 1'b0;
    end else begin
      write_pending_q <= data_write;
    end
  end

  always_ff @(posedge hclk) begin
    write_index_q <= index_q;
  end

  assign write_ctrl  = write_pending_q & (write_index_q == INDEX_CTRL);
  assign write_delim = write_pending_q & (write_index_q == INDEX_DELIM);
  assign write_error = write_pending_q & (write_index_q == INDEX_ERROR);

  // Update CTRL and DELIM

  logic       ctrl_enable_q;
  logic       ctrl_crlf_q;
  logic [7:0] delim_q;

  always_ff @(posedge hclk) begin
    if (rst) begin
      ctrl_enable_q <= 1'b1;
      ctrl_crlf_q   <= 1'b0;
      delim_q       <= 8'h2C;
    end else begin
      if (write_ctrl) begin
        ctrl_enable_q <= wdata_q[0];
        ctrl_crlf_q   <= wdata_q[1];
      end
      if (write_delim) begin
        delim_q <= wdata_q;
      end
    end
  end

  // Send the configuration

  logic       cfg_ack;
  logic       cfg_ack_sync;
  logic       cfg_load;
  logic       cfg_load_q;
  logic       cfg_req_q;
  logic [9:0] cfg_hold_q;

  rfmt_sync u_cfg_ack_sync (
    .clk (hclk),
    .rst (rst),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  // Load only while the handshake is idle and out of reset
  assign cfg_load = hresetn & ~cfg_req_q & ~cfg_load_q & ~cfg_ack_sync;

  always_ff @(posedge hclk) begin
    if (cfg_load) begin
      cfg_hold_q <= {ctrl_crlf_q, ctrl_enable_q, delim_q};
    end
  end

  // Raise the request one cycle after the load
  always_ff @(posedge hclk) begin
    if (rst) begin
      cfg_load_q <= 1'b0;
      cfg_req_q  <= 1'b0;
    end else begin
      cfg_load_q <= cfg_load;
      if (cfg_load_q) begin
        cfg_req_q <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req_q <= 1'b0;
      end
    end
  end

  // Connect the core-side half

  logic         snap_req;
  logic [133:0] snap_hold;
  logic         snap_ack_q;

  rfmt_regs_core u_core (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .test_en       (test_en),
    .cfg_req       (cfg_req_q),
    .cfg_hold      (cfg_hold_q),
    .cfg_ack       (cfg_ack),
    .cfg_valid     (cfg_valid),
    .cfg_enable    (cfg_enable),
    .cfg_crlf      (cfg_crlf),
    .cfg_delim     (cfg_delim),
    .ev_batch_ok   (ev_batch_ok),
    .ev_batch_rows (ev_batch_rows),
    .ev_batch_drop (ev_batch_drop),
    .ev_drop_cause (ev_drop_cause),
    .ev_word       (ev_word),
    .core_idle     (core_idle),
    .snap_req      (snap_req),
    .snap_hold     (snap_hold),
    .snap_ack      (snap_ack_q)
  );

  // Receive the snapshot

  logic         snap_req_sync;
  logic         snap_capture;
  logic         snap_take;
  logic         snap_fresh_q;
  logic         snap_clk;
  logic [133:0] snap_q;
  logic [31:0]  prev_dropped_q;
  logic         snap_captured_q;
  logic         snap_armed_q;

  rfmt_sync u_snap_req_sync (
    .clk (hclk),
    .rst (rst),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  // Capture once per request, in the cycle after the synchronized rise
  assign snap_capture = snap_req_sync & ~snap_ack_q;

  // Acknowledge but discard the first request after hresetn.
  // The core may have loaded it before or during the reset, so it can be older than any read may see.
  assign snap_take = snap_capture & snap_fresh_q;

  always_ff @(posedge hclk) begin
    if (rst) begin
      snap_ack_q      <= 1'b0;
      snap_fresh_q    <= 1'b0;
      snap_captured_q <= 1'b0;
      snap_armed_q    <= 1'b0;
    end else begin
      snap_ack_q      <= snap_req_sync;
      snap_captured_q <= snap_take;
      if (snap_capture) begin
        snap_fresh_q <= 1'b1;
      end
      if (snap_captured_q) begin
        snap_armed_q <= 1'b1;
      end
    end
  end

  rfmt_clock_gate u_snap_gate (
    .clk     (hclk),
    .en      (snap_take),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (rst) begin
      snap_q <= '0;
    end else begin
      snap_q <= snap_hold;
    end
  end

  always_ff @(posedge snap_clk) begin
    prev_dropped_q <= snap_q[63:32];
  end

  // Split the snapshot

  logic [31:0] snap_batches;
  logic [31:0] snap_dropped;
  logic [31:0] snap_rows;
  logic [31:0] snap_words;
  logic [2:0]  snap_cause;
  logic        snap_idle;
  logic        snap_ready;
  logic        snap_lost;

  assign snap_batches = snap_q[31:0];
  assign snap_dropped = snap_q[63:32];
  assign snap_rows    = snap_q[95:64];
  assign snap_words   = snap_q[127:96];
  assign snap_cause   = snap_q[130:128];
  assign snap_idle    = snap_q[131];
  assign snap_ready   = snap_q[132];
  assign snap_lost    = snap_q[133];

  // Track ERROR.DROP

  logic drop_set;
  logic drop_q;

  // Compare one cycle after the capture, against the snapshot before it.
  // The first snapshot after hresetn only sets the reference, so a reset of the bus alone never raises DROP.
  // A count that a core reset cleared before any snapshot carried it arrives as the lost flag.
  assign drop_set = snap_captured_q & snap_armed_q & ((snap_dropped != prev_dropped_q) | snap_lost);

  always_ff @(posedge hclk) begin
    if (rst) begin
      drop_q <= 1'b0;
    end else if (drop_set) begin
      drop_q <= 1'b1;
    end else if (write_error & wdata_q[0]) begin
      drop_q <= 1'b0;
    end
  end

  // Read a register

  logic       read_late_q;
  logic [9:0] read_index_q;
  logic       read_load;
  logic [9:0] read_index;
  logic [31:0] read_word;

  // Hold a read that meets a pending write for one more cycle, so that it returns the new value
  always_ff @(posedge hclk) begin
    if (rst) begin
      read_late_q <= 1'b0;
    end else begin
      read_late_q <= data_read & write_pending_q;
    end
  end

  always_ff @(posedge hclk) begin
    read_index_q <= index_q;
  end

  assign read_load  = (data_read & ~write_pending_q) | read_late_q;
  assign read_index = read_late_q ? read_index_q : index_q;

  always_comb begin
    case (read_index)
      INDEX_CTRL:    read_word = {30'd0, ctrl_crlf_q, ctrl_enable_q};
      INDEX_DELIM:   read_word = {24'd0, delim_q};
      INDEX_STATUS:  read_word = {30'd0, snap_idle, snap_ready};
      INDEX_ERROR:   read_word = {25'd0, snap_cause, 3'd0, drop_q};
      INDEX_BATCHES: read_word = snap_batches;
      INDEX_DROPPED: read_word = snap_dropped;
      INDEX_ROWS:    read_word = snap_rows;
      INDEX_WORDS:   read_word = snap_words;
      INDEX_INFO:    read_word = INFO_VALUE;
      default:       read_word = '0;
    endcase
  end

  logic        rdata_clk;
  logic [31:0] rdata_q;

  rfmt_clock_gate u_rdata_gate (
    .clk     (hclk),
    .en      (read_load),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= read_word;
    end
  end

  // Drive the response registers

  logic take;
  logic bad_size;
  logic readyout_q;
  logic resp_q;

  // Decode the raw address phase straight into the response registers.
  // A read needs its wait state in the first data cycle, which leaves no time for an input register.
  assign take     = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign bad_size = ahb_hsize != 3'd2;

  always_ff @(posedge hclk) begin
    if (rst) begin
      readyout_q <= 1'b1;
      resp_q     <= 1'b0;
    end else if (!readyout_q && resp_q) begin
      readyout_q <= 1'b1;
      resp_q     <= 1'b1;
    end else if (!readyout_q) begin
      readyout_q <= ~(data_read & write_pending_q);
      resp_q     <= 1'b0;
    end else if (take && bad_size) begin
      readyout_q <= 1'b0;
      resp_q     <= 1'b1;
    end else if (take && !ahb_hwrite) begin
      readyout_q <= 1'b0;
      resp_q     <= 1'b0;
    end else begin
      readyout_q <= 1'b1;
      resp_q     <= 1'b0;
    end
  end

  assign ahb_hrdata    = rdata_q;
  assign ahb_hreadyout = readyout_q;
  assign ahb_hresp     = resp_q;

endmodule
