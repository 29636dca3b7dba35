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

  logic [255:0] partial;
  logic         flush;
  logic [4:0]   flush_end;

  // Merge the run behind the bytes already held
  logic [255:0] merged;

  always_comb
    for (int b = 0; b < 32; b++)
      merged[b*8 +: 8] = (flush || 5'(b) < placed_start) ? partial[b*8 +: 8] : placed_bytes[b*8 +: 8];

  // Decide the word of this cycle
  logic         active;
  logic         push;
  logic         word_last;
  logic [4:0]   keep_end;
  logic [31:0]  word_keep;
  logic [255:0] word_data;

  assign active    = advance && placed_valid;
  assign push      = (advance && flush) || (active && (placed_complete || placed_last));
  assign word_last = (advance && flush) || (active && placed_last && !placed_split);
  assign word_data = merged;
  assign keep_end  = flush ? flush_end : placed_end;

  always_comb
    for (int b = 0; b < 32; b++)
      word_keep[b] = !word_last || keep_end == 5'd0 || 5'(b) < keep_end;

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

  // Send a split batch end in two cycles. The full word leaves first and the
  // tail stays in the partial word, then leaves alone in the empty slot that
  // the take decision left behind it.
  always_ff @(posedge clk)
    if (rst)
      flush <= 1'b0;
    else if (advance)
      flush <= active && placed_split;

  always_ff @(posedge clk)
    if (active && placed_split)
      flush_end <= placed_end;

  // Store words in the skid
  wire  [1:0][WORD_WIDTH-1:0] skid;
  logic                       skid_write;
  logic                       skid_read;
  logic [1:0]                 skid_count;

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic                  skid_clk;
    logic [WORD_WIDTH-1:0] data;

    rfmt_clock_gate u_gate (
      .clk     (clk),
      .en      (push && skid_write == 1'(i)),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge skid_clk)
      data <= {word_last, word_keep, word_data};

    assign skid[i] = data;
  end

  // Load the output register straight from csv_tready, so that a word is
  // taken at exactly the edge where the DMA sampled it. A word goes into the
  // skid as well, and stays there only when it cannot pass straight through.
  logic load;
  logic skid_empty;
  logic skid_in;
  logic skid_out;
  logic output_clk;

  assign load       = csv_tready || !csv_tvalid;
  assign skid_empty = (skid_count == 2'd0);
  assign skid_in    = push && !(load && skid_empty);
  assign skid_out   = load && !skid_empty;

  rfmt_clock_gate u_output_gate (
    .clk     (clk),
    .en      (load),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk)
    if (skid_empty)
      {csv_tlast, csv_tkeep, csv_tdata} <= {word_last, word_keep, word_data};
    else
      {csv_tlast, csv_tkeep, csv_tdata} <= skid[skid_read];

  always_ff @(posedge clk)
    if (rst) begin
      csv_tvalid <= 1'b0;
      skid_write <= 1'b0;
      skid_read  <= 1'b0;
      skid_count <= 2'd0;
      ev_word    <= 1'b0;
    end else begin
      if (load)
        csv_tvalid <= !skid_empty || push;
      skid_write <= skid_write ^ skid_in;
      skid_read  <= skid_read ^ skid_out;
      skid_count <= skid_count + 2'(skid_in) - 2'(skid_out);
      ev_word    <= csv_tvalid && csv_tready;
    end

  // Let the packer advance only while the output register and the skid
  // would hold one more word even if none leaves in this cycle
  assign advance_next = (3'(csv_tvalid) + 3'(skid_count) + 3'(push)) <= 3'd2;

  always_ff @(posedge clk)
    if (rst)
      advance <= 1'b0;
    else
      advance <= advance_next;

  assign empty = !csv_tvalid && skid_empty && !flush;

endmodule
