// Register file core-side half

module rfmt_regs_core
  import rfmt_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         test_en,

  // configuration crossing, hclk to core
  input  logic         cfg_req,
  input  logic [9:0]   cfg_hold,
  output logic         cfg_ack,

  output logic         cfg_valid,
  output logic         cfg_enable,
  output logic         cfg_crlf,
  output logic [7:0]   cfg_delim,

  // counter events
  input  logic         ev_batch_ok,
  input  logic [6:0]   ev_batch_rows,
  input  logic         ev_batch_drop,
  input  logic [2:0]   ev_drop_cause,
  input  logic         ev_word,
  input  logic         core_idle,

  // snapshot crossing, core to hclk
  output logic         snap_req,
  output logic [133:0] snap_hold,
  input  logic         snap_ack
);

  // Receive the configuration

  logic       cfg_req_sync;
  logic       cfg_ack_q;
  logic       cfg_capture;
  logic       cfg_valid_q;
  logic       cfg_enable_q;
  logic       cfg_crlf_q;
  logic [7:0] cfg_delim_q;

  rfmt_sync u_cfg_req_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  logic cfg_take;
  logic cfg_fresh_q;

  // Capture once per request, in the cycle after the synchronized rise
  assign cfg_capture = cfg_req_sync & ~cfg_ack_q;

  // Acknowledge but discard the first request after a core reset.
  // The hclk side may have loaded it before or during the reset, and only its successor holds later writes.
  assign cfg_take = cfg_capture & cfg_fresh_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_ack_q   <= 1'b0;
      cfg_fresh_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_ack_q <= cfg_req_sync;
      if (cfg_capture) begin
        cfg_fresh_q <= 1'b1;
      end
      if (cfg_take) begin
        cfg_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_take) begin
      cfg_crlf_q   <= cfg_hold[9];
      cfg_enable_q <= cfg_hold[8];
      cfg_delim_q  <= cfg_hold[7:0];
    end
  end

  assign cfg_ack    = cfg_ack_q;
  assign cfg_valid  = cfg_valid_q;
  assign cfg_enable = cfg_enable_q;
  assign cfg_crlf   = cfg_crlf_q;
  assign cfg_delim  = cfg_delim_q;

  // Register the events

  logic       batch_ok_q;
  logic [6:0] batch_rows_q;
  logic       batch_drop_q;
  logic [2:0] drop_cause_q;
  logic       word_q;
  logic       idle_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      batch_ok_q   <= 1'b0;
      batch_drop_q <= 1'b0;
      word_q       <= 1'b0;
    end else begin
      batch_ok_q   <= ev_batch_ok;
      batch_drop_q <= ev_batch_drop;
      word_q       <= ev_word;
    end
  end

  always_ff @(posedge core_clk) begin
    batch_rows_q <= ev_batch_rows;
    drop_cause_q <= ev_drop_cause;
    idle_q       <= core_idle;
  end

  // Count events

  logic        batch_clk;
  logic        drop_clk;
  logic        word_clk;
  logic [31:0] batches_q;
  logic [31:0] rows_q;
  logic [31:0] dropped_q;
  logic [2:0]  cause_q;
  logic [31:0] words_q;

  rfmt_clock_gate u_batch_gate (
    .clk     (core_clk),
    .en      (batch_ok_q),
    .rst     (core_rst),
    .test_en (test_en),
    .gclk    (batch_clk)
  );

  always_ff @(posedge batch_clk) begin
    if (core_rst) begin
      batches_q <= '0;
      rows_q    <= '0;
    end else begin
      batches_q <= batches_q + 32'd1;
      rows_q    <= rows_q + {25'd0, batch_rows_q};
    end
  end

  rfmt_clock_gate u_drop_gate (
    .clk     (core_clk),
    .en      (batch_drop_q),
    .rst     (core_rst),
    .test_en (test_en),
    .gclk    (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (core_rst) begin
      dropped_q <= '0;
      cause_q   <= '0;
    end else begin
      dropped_q <= dropped_q + 32'd1;
      cause_q   <= drop_cause_q;
    end
  end

  rfmt_clock_gate u_word_gate (
    .clk     (core_clk),
    .en      (word_q),
    .rst     (core_rst),
    .test_en (test_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (core_rst) begin
      words_q <= '0;
    end else begin
      words_q <= words_q + 32'd1;
    end
  end

  logic         snap_ack_sync;
  logic         snap_req_q;

  // Keep a drop count that a core reset clears until a snapshot carries it.
  // This flag has no reset, so that it survives core_rst. It is cleared when the hclk side
  // acknowledges a snapshot loaded after the reset, and that side discards the first
  // snapshot after hresetn, which covers its unknown value at power-up.
  logic drop_lost_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      drop_lost_q <= drop_lost_q | (|dropped_q);
    end else if (snap_req_q & snap_ack_sync) begin
      drop_lost_q <= 1'b0;
    end
  end

  // Send the snapshot

  logic         snap_load;
  logic         snap_load_q;
  logic         snap_clk;
  logic [133:0] snap_hold_q;

  rfmt_sync u_snap_ack_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  // Load only while the handshake is idle and out of reset
  assign snap_load = ~core_rst & ~snap_req_q & ~snap_load_q & ~snap_ack_sync;

  // Keep the holding gate closed during reset, unlike the counter gates.
  // The hclk side may still be capturing a request that was cut short by the reset.
  rfmt_clock_gate u_snap_gate (
    .clk     (core_clk),
    .en      (snap_load),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_hold_q <= {drop_lost_q, cfg_valid_q, idle_q, cause_q, words_q, rows_q, dropped_q, batches_q};
  end

  // Raise the request one cycle after the load
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      snap_load_q <= 1'b0;
      snap_req_q  <= 1'b0;
    end else begin
      snap_load_q <= snap_load;
      if (snap_load_q) begin
        snap_req_q <= 1'b1;
      end else if (snap_ack_sync) begin
        snap_req_q <= 1'b0;
      end
    end
  end

  assign snap_req  = snap_req_q;
  assign snap_hold = snap_hold_q;

endmodule
