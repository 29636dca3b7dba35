// Field packer

module rfmt_packer
  import rfmt_pkg::*;
#(
  parameter int NUM_LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,

  input  logic [NUM_LANES-1:0]    n_valid,
  input  logic [NUM_LANES*5-1:0]  n_len,
  input  logic [NUM_LANES*2-1:0]  n_special,
  input  logic [NUM_LANES*64-1:0] n_sym,
  output logic [NUM_LANES-1:0]    n_credit,

  input  logic                    p_valid,
  input  logic [4:0]              p_len,
  input  logic [127:0]            p_bytes,
  input  logic                    p_last,
  output logic                    p_credit,

  input  logic [2:0]              seq_push,
  input  logic [8:0]              seq_lane,
  input  logic [2:0]              seq_eor,
  input  logic [2:0]              seq_eob,
  input  logic                    seq_crlf,
  input  logic [7:0]              seq_delim,
  output logic                    seq_ready,

  output logic [255:0]            csv_tdata,
  output logic [31:0]             csv_tkeep,
  output logic                    csv_tvalid,
  output logic                    csv_tlast,
  input  logic                    csv_tready,

  output logic                    ev_word,
  output logic                    idle
);

  localparam int LANES       = NUM_LANES + 1;
  localparam int STRING      = NUM_LANES;
  localparam int ENTRY_WIDTH = 6;
  localparam int STAGE_WIDTH = $clog2(LANES) + 1;

  logic advance;
  logic advance_next;

  // Lane FIFO fronts, string lane on top
  logic [LANES*5-1:0] first_len;
  logic [LANES-1:0]   first_last;
  logic [LANES-1:0]   first_valid;
  logic [LANES*5-1:0] second_len;
  logic [LANES-1:0]   second_last;
  logic [LANES-1:0]   second_valid;
  logic [LANES-1:0]   pop;
  logic [LANES-1:0]   fifo_empty;
  logic [LANES*5-1:0] head_len;

  logic [NUM_LANES*66-1:0] num_text;
  logic [127:0]            piece_text;

  // Buffer the numeric lanes
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    rfmt_fifo_field #(
      .WIDTH     (71),
      .TAG_WIDTH (5),
      .DEPTH     (FIELD_FIFO_DEPTH)
    ) u_fifo (
      .clk          (clk),
      .rst          (rst),
      .test_en      (test_en),
      .push         (n_valid[l]),
      .push_data    ({n_sym[l*64 +: 64], n_special[l*2 +: 2], n_len[l*5 +: 5]}),
      .pop          (pop[l]),
      .first_tag    (first_len[l*5 +: 5]),
      .first_valid  (first_valid[l]),
      .second_tag   (second_len[l*5 +: 5]),
      .second_valid (second_valid[l]),
      .head_len     (head_len[l*5 +: 5]),
      .head_body    (num_text[l*66 +: 66]),
      .empty        (fifo_empty[l])
    );

    assign first_last[l]  = 1'b1;
    assign second_last[l] = 1'b1;
  end

  // Buffer the string pieces
  rfmt_fifo_field #(
    .WIDTH     (134),
    .TAG_WIDTH (6),
    .DEPTH     (PIECE_FIFO_DEPTH)
  ) u_piece_fifo (
    .clk          (clk),
    .rst          (rst),
    .test_en      (test_en),
    .push         (p_valid),
    .push_data    ({p_bytes, p_last, p_len}),
    .pop          (pop[STRING]),
    .first_tag    ({first_last[STRING], first_len[STRING*5 +: 5]}),
    .first_valid  (first_valid[STRING]),
    .second_tag   ({second_last[STRING], second_len[STRING*5 +: 5]}),
    .second_valid (second_valid[STRING]),
    .head_len     (head_len[STRING*5 +: 5]),
    .head_body    (piece_text),
    .empty        (fifo_empty[STRING])
  );

  // Format the sequence entries
  logic [3*ENTRY_WIDTH-1:0] push_entry;

  always_comb
    for (int k = 0; k < 3; k++)
      push_entry[k*ENTRY_WIDTH +: ENTRY_WIDTH] = {seq_eor[k] && seq_crlf, seq_eor[k], seq_eob[k], seq_lane[k*3 +: 3]};

  // Queue the sequence
  logic [LANES*ENTRY_WIDTH-1:0] seq_entry;
  logic [STAGE_WIDTH-1:0]       seq_count;
  logic                         seq_empty;
  logic [(LANES+1)**2-1:0]      seq_pull_for;
  logic [LANES:0]               seq_consumed;
  logic [7:0]                   delim;
  logic                         delim_valid;
  logic                         batch_done;

  rfmt_packer_seq #(
    .WINDOW      (LANES),
    .ENTRY_WIDTH (ENTRY_WIDTH)
  ) u_seq (
    .clk         (clk),
    .rst         (rst),
    .push        (seq_push),
    .push_entry  (push_entry),
    .push_eob    (seq_eob),
    .push_delim  (seq_delim),
    .pull_for    (seq_pull_for),
    .consumed    (seq_consumed),
    .batch_done  (batch_done),
    .front_entry (seq_entry),
    .front_count (seq_count),
    .empty       (seq_empty),
    .delim       (delim),
    .delim_valid (delim_valid),
    .ready       (seq_ready)
  );

  // Take the runs and carry the offset
  logic               slot_valid;
  logic [LANES-1:0]   slot_take;
  logic [LANES*5-1:0] slot_pos;
  logic [LANES*2-1:0] slot_suffix;
  logic [7:0]         slot_delim;
  logic [4:0]         slot_start;
  logic [4:0]         slot_end;
  logic               slot_complete;
  logic               slot_last;
  logic               slot_split;
  logic               take_empty;

  rfmt_packer_take #(
    .NUM_LANES   (NUM_LANES),
    .ENTRY_WIDTH (ENTRY_WIDTH)
  ) u_take (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .advance       (advance),
    .advance_next  (advance_next),
    .seq_entry     (seq_entry),
    .seq_count     (seq_count),
    .seq_pull_for  (seq_pull_for),
    .seq_consumed  (seq_consumed),
    .delim         (delim),
    .batch_done    (batch_done),
    .first_len     (first_len),
    .first_last    (first_last),
    .first_valid   (first_valid),
    .second_len    (second_len),
    .second_last   (second_last),
    .second_valid  (second_valid),
    .pop           (pop),
    .slot_valid    (slot_valid),
    .slot_take     (slot_take),
    .slot_pos      (slot_pos),
    .slot_suffix   (slot_suffix),
    .slot_delim    (slot_delim),
    .slot_start    (slot_start),
    .slot_end      (slot_end),
    .slot_complete (slot_complete),
    .slot_last     (slot_last),
    .slot_split    (slot_split),
    .empty         (take_empty)
  );

  // Place the bytes
  logic               placed_valid;
  logic [255:0]       placed_bytes;
  logic [4:0]         placed_start;
  logic [4:0]         placed_end;
  logic               placed_complete;
  logic               placed_last;
  logic               placed_split;
  logic [LANES-1:0]   lane_credit;

  rfmt_packer_xbar #(
    .NUM_LANES (NUM_LANES)
  ) u_xbar (
    .clk             (clk),
    .rst             (rst),
    .test_en         (test_en),
    .advance         (advance),
    .pop             (pop),
    .head_len        (head_len),
    .slot_valid      (slot_valid),
    .slot_take       (slot_take),
    .slot_pos        (slot_pos),
    .slot_suffix     (slot_suffix),
    .slot_delim      (slot_delim),
    .slot_start      (slot_start),
    .slot_end        (slot_end),
    .slot_complete   (slot_complete),
    .slot_last       (slot_last),
    .slot_split      (slot_split),
    .num_text        (num_text),
    .piece_text      (piece_text),
    .placed_valid    (placed_valid),
    .placed_bytes    (placed_bytes),
    .placed_start    (placed_start),
    .placed_end      (placed_end),
    .placed_complete (placed_complete),
    .placed_last     (placed_last),
    .placed_split    (placed_split),
    .lane_credit     (lane_credit)
  );

  assign n_credit = lane_credit[NUM_LANES-1:0];
  assign p_credit = lane_credit[STRING];

  // Assemble and send the words
  logic out_empty;

  rfmt_packer_out u_out (
    .clk             (clk),
    .rst             (rst),
    .test_en         (test_en),
    .advance         (advance),
    .advance_next    (advance_next),
    .placed_valid    (placed_valid),
    .placed_bytes    (placed_bytes),
    .placed_start    (placed_start),
    .placed_end      (placed_end),
    .placed_complete (placed_complete),
    .placed_last     (placed_last),
    .placed_split    (placed_split),
    .csv_tdata       (csv_tdata),
    .csv_tkeep       (csv_tkeep),
    .csv_tvalid      (csv_tvalid),
    .csv_tlast       (csv_tlast),
    .csv_tready      (csv_tready),
    .ev_word         (ev_word),
    .empty           (out_empty)
  );

  // Report idle when nothing is held anywhere
  always_ff @(posedge clk)
    if (rst)
      idle <= 1'b0;
    else
      idle <= &fifo_empty && seq_empty && !delim_valid && take_empty && !slot_valid && !placed_valid
              && lane_credit == '0 && out_empty;

endmodule
