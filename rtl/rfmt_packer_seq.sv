// Packer sequence FIFO

module rfmt_packer_seq
  import rfmt_pkg::*;
#(
  parameter int WINDOW      = 4,
  parameter int ENTRY_WIDTH = 6
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic [2:0]                    push,
  input  logic [3*ENTRY_WIDTH-1:0]      push_entry,
  input  logic [2:0]                    push_eob,
  input  logic [7:0]                    push_delim,
  input  logic [(WINDOW+1)**2-1:0]      pull_for,
  input  logic [WINDOW:0]               consumed,
  input  logic                          batch_done,

  output logic [WINDOW*ENTRY_WIDTH-1:0] front_entry,
  output logic [$clog2(WINDOW):0]       front_count,
  output logic                          empty,
  output logic [7:0]                    delim,
  output logic                          delim_valid,
  output logic                          ready
);

  localparam int DEPTH       = SEQ_FIFO_DEPTH;
  localparam int ADDR_WIDTH  = $clog2(DEPTH);
  localparam int COUNT_WIDTH = ADDR_WIDTH + 1;
  localparam int FRONT_WIDTH = $clog2(WINDOW) + 1;

  // Hold the oldest entries in a register stage of twice the window, so the
  // take decision never reads through the array. The stage refills only into
  // slots that were free at the start of the cycle, which keeps the array
  // independent of the late pull, and the double depth still keeps enough
  // entries ahead of the window.
  localparam int STAGE       = 2 * WINDOW;
  localparam int STAGE_WIDTH = $clog2(STAGE) + 1;

  // Interleave the array so that the three pushes and the stage refill of a
  // cycle each fall in distinct banks, which keeps every port a narrow mux.
  localparam int BANKS        = (WINDOW <= 4) ? 4 : 8;
  localparam int BANK_BITS    = $clog2(BANKS);
  localparam int ROWS         = DEPTH / BANKS;
  localparam int ROW_BITS     = $clog2(ROWS);
  localparam int SELECT_WIDTH = BANKS*ROWS + BANKS;

  // Every field of one run belongs to one batch, so the delimiter is queued
  // once per batch instead of being stored in every entry.
  localparam int DELIM_DEPTH = 4;

  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entry;
  logic [ADDR_WIDTH-1:0]             write_ptr;
  logic [COUNT_WIDTH-1:0]            count;
  logic [1:0]                        push_count;

  logic [ENTRY_WIDTH-1:0] stage [STAGE];
  logic [STAGE_WIDTH-1:0] stage_count;

  // Count the pushes
  always_comb begin
    push_count = 2'd0;
    if (push[2])
      push_count = 2'd3;
    else if (push[1])
      push_count = 2'd2;
    else if (push[0])
      push_count = 2'd1;
  end

  // Steer the pushes to the banks
  logic [ENTRY_WIDTH-1:0] bank_data  [BANKS];
  logic [ROW_BITS-1:0]    bank_row   [BANKS];
  logic                   bank_write [BANKS];

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      logic [BANK_BITS-1:0] slot;

      slot          = BANK_BITS'(b) - write_ptr[BANK_BITS-1:0];
      bank_row[b]   = ROW_BITS'((write_ptr + ADDR_WIDTH'(slot)) >> BANK_BITS);
      bank_write[b] = (slot < BANK_BITS'(push_count)) && (slot < BANK_BITS'(3));
      bank_data[b]  = push_entry[ENTRY_WIDTH*(32'(slot) % 3) +: ENTRY_WIDTH];
    end

  // Store the entries
  for (genvar p = 0; p < DEPTH; p++) begin : g_entry
    always_ff @(posedge clk)
      if (bank_write[p % BANKS] && bank_row[p % BANKS] == ROW_BITS'(p / BANKS))
        entry[p] <= bank_data[p % BANKS];
  end

  // Read the oldest stored entries bank by bank. The row of each bank and
  // the bank of the oldest entry are kept one-hot in registers, so the read
  // is a flat AND-OR.
  logic [ROWS-1:0]        row_select [BANKS];
  logic [BANKS-1:0]       first_bank;
  logic [ENTRY_WIDTH-1:0] bank_out   [BANKS];
  logic [ENTRY_WIDTH-1:0] stored     [WINDOW];

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      bank_out[b] = '0;
      for (int r = 0; r < ROWS; r++)
        if (row_select[b][r])
          bank_out[b] |= entry[r*BANKS + b];
    end

  always_comb
    for (int i = 0; i < WINDOW; i++) begin
      stored[i] = '0;
      for (int b = 0; b < BANKS; b++)
        if (first_bank[b])
          stored[i] |= bank_out[(b + i) % BANKS];
    end

  // Move entries from the array into the free stage slots
  logic [STAGE_WIDTH-1:0] fill;
  logic [STAGE_WIDTH-1:0] room;

  always_comb begin
    room = STAGE_WIDTH'(STAGE) - stage_count;
    if (room > STAGE_WIDTH'(WINDOW))
      room = STAGE_WIDTH'(WINDOW);
    if (count < COUNT_WIDTH'(room))
      fill = STAGE_WIDTH'(count);
    else
      fill = room;
  end

  // Advance the read selects by the fill. A fill of at most one entry per
  // bank moves each passed bank down by exactly one row.
  logic [SELECT_WIDTH-1:0] select_next;

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      logic passed;
      logic moved;

      passed = 1'b0;
      moved  = 1'b0;
      for (int f = 1; f <= WINDOW; f++)
        for (int k = 0; k < f; k++)
          if (fill == STAGE_WIDTH'(f))
            passed |= first_bank[(b - k + BANKS) % BANKS];
      for (int f = 0; f <= WINDOW; f++)
        if (fill == STAGE_WIDTH'(f))
          moved |= first_bank[(b - f + BANKS) % BANKS];

      select_next[b] = moved;
      if (passed)
        select_next[BANKS + b*ROWS +: ROWS] = {row_select[b][ROWS-2:0], row_select[b][ROWS-1]};
      else
        select_next[BANKS + b*ROWS +: ROWS] = row_select[b];
    end

  // Shift the stage by every possible pull and append the fill behind it
  logic [ENTRY_WIDTH-1:0] stage_after [WINDOW+1][STAGE];
  logic [STAGE_WIDTH-1:0] count_after [WINDOW+1];

  always_comb
    for (int n = 0; n <= WINDOW; n++) begin
      logic [STAGE_WIDTH-1:0] kept;

      kept           = stage_count - STAGE_WIDTH'(n);
      count_after[n] = kept + fill;
      for (int j = 0; j < STAGE; j++) begin
        stage_after[n][j] = '0;
        if (n + j < STAGE && STAGE_WIDTH'(j) < kept)
          stage_after[n][j] = stage[(n + j) % STAGE];
        for (int i = 0; i < WINDOW && i <= j; i++)
          if (STAGE_WIDTH'(j - i) == kept)
            stage_after[n][j] = stored[i];
      end
    end

  // Resolve the pull of each consume count, so that the late consume count
  // is the last select
  logic [ENTRY_WIDTH-1:0] stage_for [WINDOW+1][STAGE];
  logic [STAGE_WIDTH-1:0] count_for [WINDOW+1];

  always_comb
    for (int c = 0; c <= WINDOW; c++) begin
      count_for[c] = '0;
      for (int j = 0; j < STAGE; j++)
        stage_for[c][j] = '0;
      for (int n = 0; n <= WINDOW; n++)
        if (pull_for[c*(WINDOW+1) + n]) begin
          count_for[c] |= count_after[n];
          for (int j = 0; j < STAGE; j++)
            stage_for[c][j] |= stage_after[n][j];
        end
    end

  always_ff @(posedge clk)
    for (int j = 0; j < STAGE; j++) begin
      logic [ENTRY_WIDTH-1:0] next;
      next = '0;
      for (int c = 0; c <= WINDOW; c++)
        if (consumed[c])
          next |= stage_for[c][j];
      stage[j] <= next;
    end

  // Queue the delimiter of each new batch
  logic [DELIM_DEPTH-1:0][7:0] delim_entry;
  logic [1:0]                  delim_write;
  logic [1:0]                  delim_read;
  logic [2:0]                  delim_count;
  logic [2:0]                  delim_kept;
  logic                        batch_open;
  logic                        batch_open_next;
  logic                        batch_start;

  assign batch_start     = push[0] && !batch_open;
  assign batch_open_next = push[0] ? !(|(push & push_eob)) : batch_open;
  assign delim_kept      = delim_count + 3'(batch_start);

  always_ff @(posedge clk)
    if (batch_start)
      delim_entry[delim_write] <= push_delim;

  always_ff @(posedge clk)
    if (rst) begin
      delim_write <= '0;
      delim_read  <= '0;
      delim_count <= '0;
      batch_open  <= 1'b0;
    end else begin
      delim_write <= delim_write + 2'(batch_start);
      delim_read  <= delim_read + 2'(batch_done);
      delim_count <= batch_done ? delim_kept - 3'd1 : delim_kept;
      batch_open  <= batch_open_next;
    end

  // Update pointers, occupancy and ready. A push that continues an open
  // batch needs no delimiter slot, so only a possible batch start waits for
  // one.
  logic [COUNT_WIDTH-1:0] count_next;
  logic [STAGE_WIDTH-1:0] stage_count_next;

  assign count_next = count + COUNT_WIDTH'(push_count) - COUNT_WIDTH'(fill);

  always_comb begin
    stage_count_next = '0;
    for (int c = 0; c <= WINDOW; c++)
      if (consumed[c])
        stage_count_next |= count_for[c];
  end

  always_ff @(posedge clk)
    if (rst) begin
      write_ptr   <= '0;
      first_bank  <= BANKS'(1);
      count       <= '0;
      stage_count <= '0;
      ready       <= 1'b0;
      for (int b = 0; b < BANKS; b++)
        row_select[b] <= ROWS'(1);
    end else begin
      write_ptr   <= write_ptr + ADDR_WIDTH'(push_count);
      first_bank  <= select_next[BANKS-1:0];
      count       <= count_next;
      stage_count <= stage_count_next;
      ready       <= count_next <= COUNT_WIDTH'(DEPTH - 3)
                     && (batch_open_next || batch_done || delim_kept < 3'(DELIM_DEPTH));
      for (int b = 0; b < BANKS; b++)
        row_select[b] <= select_next[BANKS + b*ROWS +: ROWS];
    end

  // Present the front of the stage
  always_comb
    for (int j = 0; j < WINDOW; j++)
      front_entry[j*ENTRY_WIDTH +: ENTRY_WIDTH] = stage[j];

  assign front_count = (stage_count > STAGE_WIDTH'(WINDOW)) ? FRONT_WIDTH'(WINDOW) : FRONT_WIDTH'(stage_count);
  assign empty       = (count == '0) && (stage_count == '0);
  assign delim       = delim_entry[delim_read];
  assign delim_valid = (delim_count != '0);

endmodule
