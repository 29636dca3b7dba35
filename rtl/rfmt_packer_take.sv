// Packer take decision

module rfmt_packer_take
  import rfmt_pkg::*;
#(
  parameter int NUM_LANES   = 3,
  parameter int ENTRY_WIDTH = 6
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                test_en,
  input  logic                                advance,
  input  logic                                advance_next,

  input  logic [(NUM_LANES+1)*ENTRY_WIDTH-1:0] seq_entry,
  input  logic [$clog2(NUM_LANES+1):0]        seq_count,
  output logic [(NUM_LANES+2)**2-1:0]         seq_pull_for,
  output logic [NUM_LANES+1:0]                seq_consumed,
  input  logic [7:0]                          delim,
  output logic                                batch_done,

  input  logic [(NUM_LANES+1)*5-1:0]          first_len,
  input  logic [NUM_LANES:0]                  first_last,
  input  logic [NUM_LANES:0]                  first_valid,
  input  logic [(NUM_LANES+1)*5-1:0]          second_len,
  input  logic [NUM_LANES:0]                  second_last,
  input  logic [NUM_LANES:0]                  second_valid,
  output logic [NUM_LANES:0]                  pop,

  output logic                                slot_valid,
  output logic [NUM_LANES:0]                  slot_take,
  output logic [(NUM_LANES+1)*5-1:0]          slot_pos,
  output logic [(NUM_LANES+1)*2-1:0]          slot_suffix,
  output logic [7:0]                          slot_delim,
  output logic [4:0]                          slot_start,
  output logic [4:0]                          slot_end,
  output logic                                slot_complete,
  output logic                                slot_last,
  output logic                                slot_split,
  output logic                                empty
);

  localparam int LANES       = NUM_LANES + 1;
  localparam int WINDOW      = LANES;
  localparam int STRING      = NUM_LANES;
  localparam int COUNT_WIDTH = $clog2(NUM_LANES+1) + 1;

  localparam logic [1:0] SUFFIX_NONE  = 2'd0;
  localparam logic [1:0] SUFFIX_DELIM = 2'd1;
  localparam logic [1:0] SUFFIX_LF    = 2'd2;
  localparam logic [1:0] SUFFIX_CRLF  = 2'd3;

  // Describe a window entry
  //
  // The lane is one-hot with the string lane on top. Ready, not_last and
  // length describe the lane front that the entry would take if it were the
  // first entry of its lane in the window, and length includes the
  // delimiter or terminator unless the piece is not the last of its string.
  typedef struct packed {
    logic             eor;
    logic             crlf;
    logic             eob;
    logic [LANES-1:0] lane;
    logic             not_last;
    logic             ready;
    logic [4:0]       length;
  } entry_t;

  // Name the bytes that follow a taken field
  function automatic logic [1:0] suffix_kind(input logic not_last, input logic eor, input logic crlf);
    if (not_last)
      suffix_kind = SUFFIX_NONE;
    else if (!eor)
      suffix_kind = SUFFIX_DELIM;
    else if (crlf)
      suffix_kind = SUFFIX_CRLF;
    else
      suffix_kind = SUFFIX_LF;
  endfunction

  entry_t [WINDOW-1:0] window;
  logic   [WINDOW-1:0] window_valid;
  logic   [4:0]        offset;
  logic                go;

  // Split out the lane codes of the window for bit selects
  logic [LANES-1:0] window_lane [WINDOW];

  always_comb
    for (int j = 0; j < WINDOW; j++)
      window_lane[j] = window[j].lane;

  // Unpack the lane fronts
  logic [4:0] front_len   [2][LANES];
  logic       front_last  [2][LANES];
  logic       front_valid [2][LANES];

  always_comb
    for (int l = 0; l < LANES; l++) begin
      front_len[0][l]   = first_len[l*5 +: 5];
      front_last[0][l]  = first_last[l];
      front_valid[0][l] = first_valid[l];
      front_len[1][l]   = second_len[l*5 +: 5];
      front_last[1][l]  = second_last[l];
      front_valid[1][l] = second_valid[l];
    end

  // Find entries whose lane already appears earlier in the window
  logic [WINDOW-1:0] repeat_lane;

  always_comb
    for (int j = 0; j < WINDOW; j++) begin
      repeat_lane[j] = 1'b0;
      for (int i = 0; i < j; i++)
        repeat_lane[j] |= |(window[i].lane & window[j].lane);
    end

  // Sum the run lengths
  logic [6:0] run_len [WINDOW];
  logic [6:0] end_sum [WINDOW];

  always_comb begin
    logic [6:0] sum;
    sum = '0;
    for (int j = 0; j < WINDOW; j++) begin
      sum        = sum + 7'(window[j].length);
      run_len[j] = sum;
      end_sum[j] = sum + 7'(offset);
    end
  end

  // Take the longest run that fits in 32 bytes, holds one entry per lane and
  // stops after a batch end or an unfinished string
  logic [WINDOW-1:0] fits;
  logic [WINDOW-1:0] take;
  logic [WINDOW-1:0] consume;
  logic [WINDOW-1:0] last_taken;

  always_comb
    for (int j = 0; j < WINDOW; j++) begin
      fits[j] = window_valid[j] && window[j].ready && !repeat_lane[j] && run_len[j] <= 7'd32;
      if (j == 0)
        take[j] = go && fits[j];
      else
        take[j] = take[j-1] && fits[j] && !window[j-1].eob && !window[j-1].not_last;
      consume[j] = take[j] && !window[j].not_last;
    end

  always_comb
    for (int j = 0; j < WINDOW; j++)
      last_taken[j] = take[j] && (j == WINDOW - 1 || !take[(j+1) % WINDOW]);

  // Encode the number of entries consumed
  logic [WINDOW:0] consume_count;
  logic            stay;

  always_comb begin
    consume_count[0] = !consume[0];
    for (int n = 1; n < WINDOW; n++)
      consume_count[n] = consume[n-1] && !consume[n];
    consume_count[WINDOW] = consume[WINDOW-1];
  end

  assign stay = |(take & ~consume);

  // Pop the lane fronts
  always_comb
    for (int l = 0; l < LANES; l++) begin
      pop[l] = 1'b0;
      for (int j = 0; j < WINDOW; j++)
        pop[l] |= take[j] && window_lane[j][l];
    end

  // Close the run
  logic [6:0] run_end;
  logic       batch_end;

  always_comb begin
    run_end   = '0;
    batch_end = 1'b0;
    for (int j = 0; j < WINDOW; j++)
      if (last_taken[j]) begin
        run_end   |= end_sum[j];
        batch_end |= window[j].eob && !window[j].not_last;
      end
  end

  // Carry the running offset
  always_ff @(posedge clk)
    if (rst)
      offset <= '0;
    else if (take[0])
      offset <= batch_end ? 5'd0 : run_end[4:0];

  // Keep a private copy of advance for the decision, so that it does not
  // start from the wide fan-out of advance
  always_ff @(posedge clk)
    if (rst)
      go <= 1'b0;
    else
      go <= advance_next;

  // Refresh the entries already in the window. Members are set on a local
  // copy and the whole entry is stored, because Icarus rejects a member
  // write on an array element with a variable index.
  entry_t [WINDOW-1:0] refreshed;
  entry_t [WINDOW-1:0] stayed;

  always_comb
    for (int m = 0; m < WINDOW; m++) begin
      logic [4:0] len;
      logic       last;
      logic       valid;
      logic       string_entry;
      entry_t     fresh;
      entry_t     held;

      len   = '0;
      last  = 1'b0;
      valid = 1'b0;
      for (int l = 0; l < LANES; l++)
        if (window_lane[m][l]) begin
          len   |= front_len[repeat_lane[m]][l];
          last  |= front_last[repeat_lane[m]][l];
          valid |= front_valid[repeat_lane[m]][l];
        end
      string_entry = window[m].lane[STRING];

      fresh          = window[m];
      fresh.ready    = valid;
      fresh.not_last = string_entry && !last;
      fresh.length   = len + ((string_entry && !last) ? 5'd0 : (window[m].crlf ? 5'd2 : 5'd1));
      refreshed[m]   = fresh;

      // A string whose piece was taken but not its last stays at the head
      // and moves on to the following piece
      held          = window[m];
      held.ready    = front_valid[1][STRING];
      held.not_last = !front_last[1][STRING];
      held.length   = front_len[1][STRING] + (!front_last[1][STRING] ? 5'd0 : (window[m].crlf ? 5'd2 : 5'd1));
      stayed[m]     = held;
    end

  // Prepare entries arriving from the sequence FIFO
  logic   [LANES-1:0]  lanes_seen;
  entry_t [WINDOW-1:0] incoming;

  always_comb begin
    lanes_seen = '0;
    for (int m = 0; m < WINDOW; m++)
      if (window_valid[m])
        lanes_seen |= window[m].lane;
  end

  always_comb
    for (int i = 0; i < WINDOW; i++) begin
      logic [ENTRY_WIDTH-1:0] raw;
      logic [LANES-1:0]       lane;
      logic                   popped;
      logic [4:0]             len;
      logic                   last;
      logic                   valid;
      entry_t                 arriving;

      raw = seq_entry[i*ENTRY_WIDTH +: ENTRY_WIDTH];
      for (int l = 0; l < NUM_LANES; l++)
        lane[l] = (raw[2:0] == 3'(l));
      lane[STRING] = (raw[2:0] == LANE_STRING);

      // An arriving entry that ends up first of its lane sees the lane
      // popped exactly when the window already holds that lane.
      popped = |(lanes_seen & lane);

      len   = '0;
      last  = 1'b0;
      valid = 1'b0;
      for (int l = 0; l < LANES; l++)
        if (lane[l]) begin
          len   |= front_len[popped][l];
          last  |= front_last[popped][l];
          valid |= front_valid[popped][l];
        end

      arriving.eor      = raw[4];
      arriving.crlf     = raw[5];
      arriving.eob      = raw[3];
      arriving.lane     = lane;
      arriving.ready    = valid;
      arriving.not_last = lane[STRING] && !last;
      arriving.length   = len + ((lane[STRING] && !last) ? 5'd0 : (raw[5] ? 5'd2 : 5'd1));
      incoming[i]       = arriving;
    end

  logic [COUNT_WIDTH-1:0] window_used;
  logic [COUNT_WIDTH-1:0] used_for [WINDOW+1];
  logic [COUNT_WIDTH-1:0] window_used_next;

  // Lay out the next window for every consume count. The decision arrives
  // late in the cycle, so it only selects one of these layouts.
  entry_t            shifted       [WINDOW+1][WINDOW];
  logic [WINDOW-1:0] shifted_valid [WINDOW+1];

  always_comb
    for (int n = 0; n <= WINDOW; n++)
      for (int j = 0; j < WINDOW; j++) begin
        shifted[n][j]       = '0;
        shifted_valid[n][j] = 1'b0;
        if (j + n < WINDOW && window_valid[(j + n) % WINDOW]) begin
          shifted[n][j]       = refreshed[(j + n) % WINDOW];
          shifted_valid[n][j] = 1'b1;
        end
        for (int i = 0; i <= j + n; i++)
          if (COUNT_WIDTH'(j + n - i) == window_used && COUNT_WIDTH'(i) < seq_count && i < WINDOW) begin
            shifted[n][j]       = incoming[i % WINDOW];
            shifted_valid[n][j] = 1'b1;
          end
      end

  // Count the window entries in a register of their own
  always_comb
    for (int n = 0; n <= WINDOW; n++) begin
      used_for[n] = '0;
      for (int j = 0; j < WINDOW; j++)
        used_for[n] += COUNT_WIDTH'(shifted_valid[n][j]);
    end

  // Shift the window and refill it
  entry_t [WINDOW-1:0] window_next;
  logic   [WINDOW-1:0] window_valid_next;

  always_comb begin
    window_valid_next = '0;
    window_used_next  = '0;
    for (int j = 0; j < WINDOW; j++)
      window_next[j] = '0;
    for (int n = 0; n <= WINDOW; n++)
      if (consume_count[n]) begin
        window_valid_next |= shifted_valid[n];
        window_used_next  |= used_for[n];
        for (int j = 0; j < WINDOW; j++)
          window_next[j] |= (j == 0 && stay) ? stayed[n % WINDOW] : shifted[n][j];
      end
  end

  always_ff @(posedge clk)
    window <= window_next;

  always_ff @(posedge clk)
    if (rst) begin
      window_valid <= '0;
      window_used  <= '0;
    end else begin
      window_valid <= window_valid_next;
      window_used  <= window_used_next;
    end

  // Pull from the sequence FIFO what the window has room for
  logic [WINDOW:0] pull_for [WINDOW+1];

  always_comb
    for (int c = 0; c <= WINDOW; c++) begin
      logic [COUNT_WIDTH-1:0] room;
      room = COUNT_WIDTH'(WINDOW) - window_used + COUNT_WIDTH'(c);
      if (seq_count < room)
        pull_for[c] = (WINDOW+1)'(1) << seq_count;
      else
        pull_for[c] = (WINDOW+1)'(1) << room;
    end

  always_comb
    for (int c = 0; c <= WINDOW; c++)
      seq_pull_for[c*(WINDOW+1) +: WINDOW+1] = pull_for[c];

  assign seq_consumed = consume_count;

  // Route each taken entry to its lane slot
  logic [4:0] entry_pos   [WINDOW];
  logic [4:0] pos_next    [LANES];
  logic [1:0] suffix_next [LANES];

  always_comb
    for (int j = 0; j < WINDOW; j++)
      entry_pos[j] = (j == 0) ? offset : end_sum[(j+WINDOW-1) % WINDOW][4:0];

  always_comb
    for (int l = 0; l < LANES; l++) begin
      pos_next[l]    = '0;
      suffix_next[l] = '0;
      for (int j = 0; j < WINDOW; j++)
        if (take[j] && window_lane[j][l]) begin
          pos_next[l]    |= entry_pos[j];
          suffix_next[l] |= suffix_kind(window[j].not_last, window[j].eor, window[j].crlf);
        end
    end

  // Register the taken fields
  logic slot_clk;

  rfmt_clock_gate u_slot_gate (
    .clk     (clk),
    .en      (advance),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk)
    for (int l = 0; l < LANES; l++) begin
      slot_pos[l*5 +: 5]    <= pos_next[l];
      slot_suffix[l*2 +: 2] <= suffix_next[l];
    end

  always_ff @(posedge slot_clk) begin
    slot_start <= offset;
    slot_end   <= run_end[4:0];
    slot_delim <= delim;
  end

  always_ff @(posedge clk)
    if (rst) begin
      slot_valid    <= 1'b0;
      slot_take     <= '0;
      slot_complete <= 1'b0;
      slot_last     <= 1'b0;
      slot_split    <= 1'b0;
    end else if (advance) begin
      slot_valid    <= take[0];
      slot_take     <= pop;
      slot_complete <= run_end >= 7'd32;
      slot_last     <= batch_end;
      slot_split    <= batch_end && run_end > 7'd32;
    end

  assign batch_done = batch_end;
  assign empty      = !window_valid[0] && offset == 5'd0;

endmodule
