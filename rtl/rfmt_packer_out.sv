// Packer word assembly and output

module rfmt_packer_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  output logic         advance,
  output logic         advance_next,

  input  logic         placed_valid,
  input  logic [255:0] placed_bytes,
  input  logic [4:0]   placed_start,
  input  logic [4:0]   placed_end,
  input  logic         placed_complete,
  input  logic         placed_last,
  input  logic         placed_split,

  output logic [255:0] csv_tdata,
  output logic [31:0]  csv_tkeep,
  output logic         csv_tvalid,
  output logic         csv_tlast,
  input  logic         csv_tready,

  output logic         ev_word,
  output logic         empty
);

  localparam int WORD_WIDTH = 256 + 32 + 1;
  localparam int SKID_DEPTH = 3;

  logic [255:0] partial;

  // Merge the run behind the bytes already held
  logic [255:0] merged;

  always_comb
    for (int b = 0; b < 32; b++)
      merged[b*8 +: 8] = (5'(b) < placed_start) ? partial[b*8 +: 8] : placed_bytes[b*8 +: 8];

  // Decide the words of this cycle. A run that ends its batch past a word
  // boundary gives two: the merged full word and then its own tail, which
  // starts the last word of the batch at byte 0.
  logic                  active;
  logic                  lead_push;
  logic                  tail_push;
  logic [1:0]            push_count;
  logic                  lead_last;
  logic [31:0]           lead_keep;
  logic [31:0]           tail_keep;
  logic [WORD_WIDTH-1:0] lead_word;
  logic [WORD_WIDTH-1:0] tail_word;

  assign active     = advance && placed_valid;
  assign lead_push  = active && (placed_complete || placed_last);
  assign tail_push  = active && placed_split;
  assign push_count = 2'(lead_push) + 2'(tail_push);
  assign lead_last  = placed_last && !placed_split;

  always_comb
    for (int b = 0; b < 32; b++) begin
      lead_keep[b] = !lead_last || placed_end == 5'd0 || 5'(b) < placed_end;
      tail_keep[b] = 5'(b) < placed_end;
    end

  assign lead_word = {lead_last, lead_keep, merged};
  assign tail_word = {1'b1, tail_keep, placed_bytes};

  // Hold the partial word
  logic partial_clk;

  rfmt_clock_gate u_partial_gate (
    .clk     (clk),
    .en      (active),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (partial_clk)
  );

  always_ff @(posedge partial_clk)
    partial <= placed_complete ? placed_bytes : merged;

  // Write every pushed word into the skid at the write pointer, the tail one
  // slot behind the lead. The write does not wait for csv_tready, and a word
  // that passes straight to the output register is dropped again by moving
  // the read pointer over it.
  logic [SKID_DEPTH-1:0]                 write_ptr;
  logic [SKID_DEPTH-1:0]                 read_ptr;
  logic [1:0]                            skid_count;
  logic [SKID_DEPTH-1:0][WORD_WIDTH-1:0] skid;

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic                  skid_clk;
    logic                  lead_here;
    logic                  tail_here;
    logic [WORD_WIDTH-1:0] data;

    assign lead_here = lead_push && write_ptr[i];
    assign tail_here = tail_push && write_ptr[(i + SKID_DEPTH - 1) % SKID_DEPTH];

    rfmt_clock_gate u_gate (
      .clk     (clk),
      .en      (lead_here || tail_here),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge skid_clk)
      data <= write_ptr[i] ? lead_word : tail_word;

    assign skid[i] = data;
  end

  // Read the oldest word
  logic [WORD_WIDTH-1:0] skid_head;

  always_comb begin
    skid_head = '0;
    for (int i = 0; i < SKID_DEPTH; i++)
      if (read_ptr[i])
        skid_head |= skid[i];
  end

  // Load the output register straight from csv_tready, so that a word is
  // taken at exactly the edge where the DMA sampled it
  logic load;
  logic skid_empty;
  logic move;
  logic output_clk;

  assign load       = csv_tready || !csv_tvalid;
  assign skid_empty = (skid_count == 2'd0);
  assign move       = load && (!skid_empty || lead_push);

  rfmt_clock_gate u_output_gate (
    .clk     (clk),
    .en      (load),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk)
    if (skid_empty)
      {csv_tlast, csv_tkeep, csv_tdata} <= lead_word;
    else
      {csv_tlast, csv_tkeep, csv_tdata} <= skid_head;

  // Advance the pointers and the occupancy
  logic [1:0] count_next;

  assign count_next = skid_count + push_count - 2'(move);

  always_ff @(posedge clk)
    if (rst) begin
      csv_tvalid <= 1'b0;
      write_ptr  <= SKID_DEPTH'(1);
      read_ptr   <= SKID_DEPTH'(1);
      skid_count <= 2'd0;
      ev_word    <= 1'b0;
    end else begin
      if (load)
        csv_tvalid <= !skid_empty || lead_push;
      if (push_count == 2'd1)
        write_ptr <= {write_ptr[SKID_DEPTH-2:0], write_ptr[SKID_DEPTH-1]};
      else if (push_count == 2'd2)
        write_ptr <= {write_ptr[SKID_DEPTH-3:0], write_ptr[SKID_DEPTH-1:SKID_DEPTH-2]};
      if (move)
        read_ptr <= {read_ptr[SKID_DEPTH-2:0], read_ptr[SKID_DEPTH-1]};
      skid_count <= count_next;
      ev_word    <= csv_tvalid && csv_tready;
    end

  // Let the packer advance only while the skid has room for two more words.
  // The count already allows for the word that csv_tready takes in this
  // cycle, which keeps a split batch end from stalling a full-rate stream.
  assign advance_next = (count_next <= 2'd1);

  always_ff @(posedge clk)
    if (rst)
      advance <= 1'b0;
    else
      advance <= advance_next;

  assign empty = !csv_tvalid && skid_empty;

endmodule
