// Batch writer

module rfmt_writer
  import rfmt_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            test_en,

  input  logic [255:0]    col_tdata,
  input  logic            col_tvalid,
  input  logic            col_tlast,
  output logic            col_tready,

  input  logic            cfg_valid,
  input  logic            cfg_enable,
  input  logic            cfg_crlf,
  input  logic [7:0]      cfg_delim,

  output logic [2:0]      bank_we,
  output logic [3*8-1:0]  bank_waddr,
  output logic [3*64-1:0] bank_wdata,
  output logic            fill_set,

  output logic            null_we,
  output logic [5:0]      null_waddr,
  output logic [63:0]     null_wdata,
  output logic [63:0]     null_wmask,
  output logic            null_re,
  output logic [5:0]      null_raddr,
  input  logic [63:0]     null_rdata,
  input  logic            null_rd_free,

  output logic            heap_we,
  output logic [6:0]      heap_waddr,
  output logic [127:0]    heap_wdata,

  output logic            batch_valid,
  input  logic            batch_ready,
  output logic            batch_set,
  output logic [6:0]      batch_rows,
  output logic [4:0]      batch_cols,
  output logic [24*3-1:0] batch_types,
  output logic [24*4-1:0] batch_scales,
  output logic            batch_crlf,
  output logic [7:0]      batch_delim,

  input  logic [1:0]      disp_set_done,
  input  logic [1:0]      str_set_done,

  output logic            ev_batch_ok,
  output logic [6:0]      ev_batch_rows,
  output logic            ev_batch_drop,
  output logic [2:0]      ev_drop_cause,
  output logic            idle
);

  // Entry kinds, one-hot, none set for an entry that only ends a batch
  localparam int KIND_HEADER = 0;
  localparam int KIND_NULL   = 1;
  localparam int KIND_VALUE  = 2;
  localparam int KIND_HEAP   = 3;

  localparam logic [1:0] EX_IDLE  = 2'd0;
  localparam logic [1:0] EX_FILL  = 2'd1;
  localparam logic [1:0] EX_CLOSE = 2'd2;

  // ---------------------------------------------------------------------------
  // Input registers

  logic         ready_q;
  logic         in_valid_q;
  logic         in_ready_q;
  logic         in_last_q;
  logic [255:0] in_data_q;
  logic         in_clk;
  logic         ready_crlf_q;
  logic [7:0]   ready_delim_q;
  logic         accept_crlf_q;
  logic [7:0]   accept_delim_q;
  logic         beat_valid;

  // Capture every beat offered while ready is high, valid or not
  rfmt_clock_gate u_in_gate (
    .clk     (clk),
    .en      (ready_q),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data_q <= col_tdata;
  end

  // Sample CRLF and DELIM at the edge that loads ready_q, from the same cycle
  // as the ENABLE that lets a header in, and hold them for the acceptance edge.
  always_ff @(posedge clk) begin
    ready_crlf_q   <= cfg_crlf;
    ready_delim_q  <= cfg_delim;
    accept_crlf_q  <= ready_crlf_q;
    accept_delim_q <= ready_delim_q;
  end

  always_ff @(posedge clk) begin
    in_last_q <= col_tlast;
    if (rst) begin
      in_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      in_valid_q <= col_tvalid;
      in_ready_q <= ready_q;
    end
  end

  assign beat_valid = in_valid_q & in_ready_q;
  assign col_tready = ready_q;

  // ---------------------------------------------------------------------------
  // Beat parser

  logic         push;
  logic [3:0]   push_kind;
  logic         push_end;
  logic [1:0]   push_err;
  logic [255:0] push_data;
  logic [4:0]   push_index;
  logic [1:0]   push_bank;
  logic [7:0]   push_addr;
  logic [7:0]   push_oob;
  logic [4:0]   push_tile;
  logic [2:0]   push_col;
  logic         at_header;
  logic         header_next;
  logic         final_next;

  rfmt_writer_parse u_parse (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .beat_valid  (beat_valid),
    .beat_last   (in_last_q),
    .beat_data   (in_data_q),
    .push        (push),
    .push_kind   (push_kind),
    .push_end    (push_end),
    .push_err    (push_err),
    .push_data   (push_data),
    .push_index  (push_index),
    .push_bank   (push_bank),
    .push_addr   (push_addr),
    .push_oob    (push_oob),
    .push_tile   (push_tile),
    .push_col    (push_col),
    .at_header   (at_header),
    .header_next (header_next),
    .final_next  (final_next)
  );

  // ---------------------------------------------------------------------------
  // Beat queue
  //
  // Entries shift towards entry 0 on a pop, so the head and the second entry,
  // whose words are written, always sit in entries 0 and 1.

  logic [255:0] entry_data  [3];
  logic [3:0]   entry_kind  [3];
  logic         entry_end   [3];
  logic [1:0]   entry_err   [3];
  logic         entry_crlf  [3];
  logic [7:0]   entry_delim [3];
  logic [4:0]   entry_index [3];
  logic [1:0]   entry_bank  [3];
  logic [7:0]   entry_addr  [3];
  logic [7:0]   entry_oob   [3];
  logic [4:0]   entry_tile  [3];
  logic [2:0]   entry_col   [3];
  logic [3:0]   entry_mask  [3];

  logic [1:0]   count;
  logic [1:0]   count_next;
  logic [1:0]   push_slot;
  logic         pop;
  logic [2:0]   shift_in;
  logic [2:0]   load_push;
  logic [2:0]   take_next;

  assign push_slot = count - 2'(pop);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      shift_in[i]  = pop && (i < 2) && (int'(count) > i + 1);
      load_push[i] = push && (push_slot == 2'(i));
    end
  end

  // Select the next entry from the count alone. Whenever the gate opens with
  // a later entry valid, the clock is a shift, so pop need not reach the
  // 300 selects of an entry.
  always_comb begin
    for (int i = 0; i < 3; i++)
      take_next[i] = (i < 2) && (int'(count) > i + 1);
  end

  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data_q;
    logic [3:0]   kind_q;
    logic         end_q;
    logic [1:0]   err_q;
    logic         crlf_q;
    logic [7:0]   delim_q;
    logic [4:0]   index_q;
    logic [1:0]   bank_q;
    logic [7:0]   addr_q;
    logic [7:0]   oob_q;
    logic [4:0]   tile_q;
    logic [2:0]   col_q;

    rfmt_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (shift_in[i] | load_push[i]),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    // Take the next entry on a pop, else the parsed beat
    if (i < 2) begin : g_shift
      always_ff @(posedge entry_clk) begin
        data_q  <= take_next[i] ? entry_data[i + 1]  : push_data;
        kind_q  <= take_next[i] ? entry_kind[i + 1]  : push_kind;
        end_q   <= take_next[i] ? entry_end[i + 1]   : push_end;
        err_q   <= take_next[i] ? entry_err[i + 1]   : push_err;
        crlf_q  <= take_next[i] ? entry_crlf[i + 1]  : accept_crlf_q;
        delim_q <= take_next[i] ? entry_delim[i + 1] : accept_delim_q;
        index_q <= take_next[i] ? entry_index[i + 1] : push_index;
        bank_q  <= take_next[i] ? entry_bank[i + 1]  : push_bank;
        addr_q  <= take_next[i] ? entry_addr[i + 1]  : push_addr;
        oob_q   <= take_next[i] ? entry_oob[i + 1]   : push_oob;
        tile_q  <= take_next[i] ? entry_tile[i + 1]  : push_tile;
        col_q   <= take_next[i] ? entry_col[i + 1]   : push_col;
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        data_q  <= push_data;
        kind_q  <= push_kind;
        end_q   <= push_end;
        err_q   <= push_err;
        crlf_q  <= accept_crlf_q;
        delim_q <= accept_delim_q;
        index_q <= push_index;
        bank_q  <= push_bank;
        addr_q  <= push_addr;
        oob_q   <= push_oob;
        tile_q  <= push_tile;
        col_q   <= push_col;
      end
    end

    assign entry_data[i]  = data_q;
    assign entry_kind[i]  = kind_q;
    assign entry_end[i]   = end_q;
    assign entry_err[i]   = err_q;
    assign entry_crlf[i]  = crlf_q;
    assign entry_delim[i] = delim_q;
    assign entry_index[i] = index_q;
    assign entry_bank[i]  = bank_q;
    assign entry_addr[i]  = addr_q;
    assign entry_oob[i]   = oob_q;
    assign entry_tile[i]  = tile_q;
    assign entry_col[i]   = col_q;
  end

  // Head and second entry
  logic         head_valid;
  logic [3:0]   head_kind;
  logic [255:0] head_data;
  logic [3:0]   head_mask;
  logic [1:0]   head_bank;
  logic [7:0]   head_addr;
  logic         second_valid;
  logic [255:0] second_data;
  logic [3:0]   second_mask;
  logic [1:0]   second_bank;
  logic [7:0]   second_addr;

  assign head_valid   = (count != 2'd0);
  assign head_kind    = entry_kind[0] & {4{head_valid}};
  assign head_data    = entry_data[0];
  assign head_mask    = entry_mask[0];
  assign head_bank    = entry_bank[0];
  assign head_addr    = entry_addr[0];
  assign second_valid = (count >= 2'd2);
  assign second_data  = entry_data[1];
  assign second_mask  = entry_mask[1];
  assign second_bank  = entry_bank[1];
  assign second_addr  = entry_addr[1];

  // ---------------------------------------------------------------------------
  // Executor

  logic [1:0]  ex_state;
  logic [1:0]  close_err;
  logic [2:0]  step;
  logic [1:0]  busy;
  logic        batch_valid_q;
  logic        fill_set_q;
  logic [2:0]  band_last;
  logic        check_busy;
  logic        check_can_take;
  logic        heap_error;

  logic        take_header;
  logic        take_none;
  logic        null_active;
  logic        heap_active;
  logic        value_active;
  logic        second_value;
  logic        null_pop;
  logic        heap_pop;
  logic        value_pop;
  logic        value_done;
  logic        finish;
  logic        commit;
  logic        drop;

  assign take_header  = head_kind[KIND_HEADER] && (ex_state == EX_IDLE) &&
                        !batch_valid_q && !(&busy);
  assign take_none    = head_valid && (head_kind == 4'b0000) && (ex_state != EX_CLOSE);
  assign null_active  = head_kind[KIND_NULL] && (ex_state == EX_FILL);
  assign heap_active  = head_kind[KIND_HEAP] && (ex_state == EX_FILL);
  assign value_active = head_kind[KIND_VALUE] && (ex_state == EX_FILL);
  assign second_value = value_active && second_valid && entry_kind[1][KIND_VALUE];

  // Pick one held word for each bank, oldest first
  logic [2:0]  write_we;
  logic [7:0]  write_addr [3];
  logic [63:0] write_data [3];
  logic [3:0]  head_written;
  logic [3:0]  second_written;

  always_comb begin
    logic head_lane;
    logic head_extra;
    logic second_lane;
    logic second_extra;

    head_written   = 4'b0000;
    second_written = 4'b0000;

    for (int j = 0; j < 3; j++) begin
      head_lane    = value_active && head_mask[j];
      head_extra   = value_active && head_mask[3] && (head_bank == 2'(j));
      second_lane  = second_value && second_mask[j];
      second_extra = second_value && second_mask[3] && (second_bank == 2'(j));

      write_we[j]   = head_lane | head_extra | second_lane | second_extra;
      write_addr[j] = second_addr + 8'd1;
      write_data[j] = second_data[255:192];

      if (head_lane) begin
        write_addr[j]   = head_addr + ((2'(j) < head_bank) ? 8'd1 : 8'd0);
        write_data[j]   = head_data[64*j +: 64];
        head_written[j] = 1'b1;
      end else if (head_extra) begin
        write_addr[j]   = head_addr + 8'd1;
        write_data[j]   = head_data[255:192];
        head_written[3] = 1'b1;
      end else if (second_lane) begin
        write_addr[j]     = second_addr + ((2'(j) < second_bank) ? 8'd1 : 8'd0);
        write_data[j]     = second_data[64*j +: 64];
        second_written[j] = 1'b1;
      end else if (second_extra) begin
        second_written[3] = 1'b1;
      end
    end
  end

  // Pop a value beat once its words are out and its heap check is queued
  assign value_done = value_active && ((head_mask & ~head_written) == 4'b0000);
  assign value_pop  = value_done && ((entry_oob[0] == 8'd0) || check_can_take);
  assign null_pop   = null_active && (step == band_last);
  assign heap_pop   = heap_active && step[0];
  assign pop        = take_header | take_none | null_pop | heap_pop | value_pop;

  assign finish = (ex_state == EX_CLOSE) && !check_busy;
  assign commit = finish && (close_err == 2'd0) && !heap_error;
  assign drop   = finish && !commit;

  // Queue count and word masks
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst)
      count <= 2'd0;
    else
      count <= count_next;
  end

  always_ff @(posedge clk) begin
    entry_mask[0] <= shift_in[0]  ? entry_mask[1] & ~second_written :
                     load_push[0] ? {4{push_kind[KIND_VALUE]}} : entry_mask[0] & ~head_written;
    entry_mask[1] <= shift_in[1]  ? entry_mask[2] :
                     load_push[1] ? {4{push_kind[KIND_VALUE]}} : entry_mask[1] & ~second_written;
    entry_mask[2] <= load_push[2] ? {4{push_kind[KIND_VALUE]}} : entry_mask[2];
  end

  // Executor state
  always_ff @(posedge clk) begin
    if (rst) begin
      ex_state  <= EX_IDLE;
      close_err <= 2'd0;
      step      <= 3'd0;
    end else begin
      if (take_header) begin
        ex_state <= EX_FILL;
      end else if (take_none) begin
        ex_state  <= EX_CLOSE;
        close_err <= entry_err[0];
      end else if (pop && entry_end[0]) begin
        ex_state  <= EX_CLOSE;
        close_err <= 2'd0;
      end else if (finish) begin
        ex_state <= EX_IDLE;
      end

      if (pop)
        step <= 3'd0;
      else if (null_active || heap_active)
        step <= step + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Batch descriptor

  logic            desc_clk;
  logic [6:0]      desc_rows;
  logic [4:0]      desc_cols;
  logic [24*3-1:0] desc_types;
  logic [24*4-1:0] desc_scales;
  logic            desc_crlf;
  logic [7:0]      desc_delim;

  rfmt_clock_gate u_desc_gate (
    .clk     (clk),
    .en      (take_header),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_rows  <= head_data[6:0];
    desc_cols  <= head_data[12:8];
    desc_crlf  <= entry_crlf[0];
    desc_delim <= entry_delim[0];
    band_last  <= 3'((head_data[6:0] - 7'd1) >> 3);
    for (int c = 0; c < 24; c++) begin
      desc_types[3*c +: 3]  <= head_data[64 + 8*c +: 3];
      desc_scales[4*c +: 4] <= head_data[68 + 8*c +: 4];
    end
  end

  // Fill a free set, keeping the last one when it was not handed over
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_set_q    <= 1'b0;
      batch_valid_q <= 1'b0;
    end else begin
      if (take_header && busy[fill_set_q])
        fill_set_q <= ~fill_set_q;
      if (commit)
        batch_valid_q <= 1'b1;
      else if (batch_ready)
        batch_valid_q <= 1'b0;
    end
  end

  assign fill_set     = fill_set_q;
  assign batch_valid  = batch_valid_q;
  assign batch_set    = fill_set_q;
  assign batch_rows   = desc_rows;
  assign batch_cols   = desc_cols;
  assign batch_types  = desc_types;
  assign batch_scales = desc_scales;
  assign batch_crlf   = desc_crlf;
  assign batch_delim  = desc_delim;

  // Release a set after both readers are done with it
  logic [1:0] disp_seen;
  logic [1:0] str_seen;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst) begin
        busy[s]      <= 1'b0;
        disp_seen[s] <= 1'b0;
        str_seen[s]  <= 1'b0;
      end else if (commit && (fill_set_q == 1'(s))) begin
        busy[s]      <= 1'b1;
        disp_seen[s] <= 1'b0;
        str_seen[s]  <= 1'b0;
      end else if ((disp_seen[s] | disp_set_done[s]) && (str_seen[s] | str_set_done[s])) begin
        busy[s]      <= 1'b0;
        disp_seen[s] <= 1'b0;
        str_seen[s]  <= 1'b0;
      end else begin
        disp_seen[s] <= busy[s] & (disp_seen[s] | disp_set_done[s]);
        str_seen[s]  <= busy[s] & (str_seen[s] | str_set_done[s]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Heap check

  rfmt_writer_check u_check (
    .clk          (clk),
    .rst          (rst),
    .test_en      (test_en),
    .enqueue      (value_pop && (entry_oob[0] != 8'd0)),
    .enqueue_oob  (entry_oob[0]),
    .enqueue_tile (entry_tile[0]),
    .enqueue_col  (entry_col[0]),
    .set          (fill_set_q),
    .clear        (finish),
    .can_take     (check_can_take),
    .busy         (check_busy),
    .heap_error   (heap_error),
    .null_re      (null_re),
    .null_raddr   (null_raddr),
    .null_rdata   (null_rdata),
    .null_rd_free (null_rd_free)
  );

  // ---------------------------------------------------------------------------
  // Memory write registers

  logic [2:0]   bank_we_q;
  logic         null_we_q;
  logic [5:0]   null_waddr_q;
  logic [31:0]  null_bits_q;
  logic         null_half_q;
  logic         heap_we_q;
  logic [6:0]   heap_waddr_q;
  logic [127:0] heap_wdata_q;
  logic [31:0]  null_bits;

  // Gather the band of four bitmaps, four columns per tile row
  always_comb begin
    for (int i = 0; i < 8; i++)
      for (int k = 0; k < 4; k++)
        null_bits[4*i + k] = head_data[64*k + 8*step + i];
  end

  for (genvar j = 0; j < 3; j++) begin : g_bank_out
    logic        bank_clk;
    logic [7:0]  waddr_q;
    logic [63:0] wdata_q;

    rfmt_clock_gate u_bank_gate (
      .clk     (clk),
      .en      (write_we[j]),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      waddr_q <= write_addr[j];
      wdata_q <= write_data[j];
    end

    assign bank_waddr[8*j +: 8]   = waddr_q;
    assign bank_wdata[64*j +: 64] = wdata_q;
  end

  logic null_clk;
  logic heap_clk;

  rfmt_clock_gate u_null_gate (
    .clk     (clk),
    .en      (null_active),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (null_clk)
  );

  rfmt_clock_gate u_heap_gate (
    .clk     (clk),
    .en      (heap_active),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (heap_clk)
  );

  always_ff @(posedge null_clk) begin
    null_waddr_q <= {fill_set_q, step, entry_index[0][2:1]};
    null_bits_q  <= null_bits;
    null_half_q  <= entry_index[0][0];
  end

  always_ff @(posedge heap_clk) begin
    heap_waddr_q <= {fill_set_q, entry_index[0], step[0]};
    heap_wdata_q <= step[0] ? head_data[255:128] : head_data[127:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_we_q <= 3'b000;
      null_we_q <= 1'b0;
      heap_we_q <= 1'b0;
    end else begin
      bank_we_q <= write_we;
      null_we_q <= null_active;
      heap_we_q <= heap_active;
    end
  end

  // Place the four columns in their half of each tile row
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      null_wdata[8*i +: 8] = {2{null_bits_q[4*i +: 4]}};
      null_wmask[8*i +: 8] = null_half_q ? 8'hF0 : 8'h0F;
    end
  end

  assign bank_we    = bank_we_q;
  assign null_we    = null_we_q;
  assign null_waddr = null_waddr_q;
  assign heap_we    = heap_we_q;
  assign heap_waddr = heap_waddr_q;
  assign heap_wdata = heap_wdata_q;

  // ---------------------------------------------------------------------------
  // Flow control
  //
  // Ready is registered, so beats can still arrive at this edge and the next one
  // after it falls, and the queue keeps room for both. Ahead of a header, ready
  // waits until the previous batch has closed and a set, the descriptor register
  // and the configuration allow a new one. A beat taken at this edge with
  // col_tlast ends its batch wherever the header put the end, so the beat after
  // it may be a header even when the parser cannot foresee it.

  logic room_ok;
  logic header_ok;
  logic last_taken;
  logic header_possible;

  assign room_ok         = ({1'b0, count_next} + {2'd0, ready_q}) <= 3'd2;
  assign header_ok       = cfg_valid && cfg_enable && !(&busy) && (ex_state == EX_IDLE) &&
                           (count == 2'd0) && !beat_valid && !batch_valid_q && !check_busy;
  assign last_taken      = ready_q && col_tvalid && col_tlast;
  assign header_possible = header_next || (ready_q && final_next) || last_taken;

  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= room_ok && (!header_possible || header_ok);
  end

  // ---------------------------------------------------------------------------
  // Events

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_batch_ok   <= 1'b0;
      ev_batch_drop <= 1'b0;
    end else begin
      ev_batch_ok   <= commit;
      ev_batch_drop <= drop;
    end
  end

  always_ff @(posedge clk) begin
    if (commit)
      ev_batch_rows <= desc_rows;
    if (drop)
      ev_drop_cause <= (close_err != 2'd0) ? {1'b0, close_err} : 3'd4;
  end

  assign idle = at_header && !beat_valid && (count == 2'd0) && (ex_state == EX_IDLE) &&
                !check_busy && !batch_valid_q;

endmodule
