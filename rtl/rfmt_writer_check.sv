// Batch writer heap check

module rfmt_writer_check (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        enqueue,
  input  logic [7:0]  enqueue_oob,
  input  logic [4:0]  enqueue_tile,
  input  logic [2:0]  enqueue_col,
  input  logic        set,
  input  logic        clear,
  output logic        can_take,
  output logic        busy,
  output logic        heap_error,

  output logic        null_re,
  output logic [5:0]  null_raddr,
  input  logic [63:0] null_rdata,
  input  logic        null_rd_free
);

  logic       pending;
  logic [7:0] pending_oob;
  logic [4:0] pending_tile;
  logic [2:0] pending_col;
  logic       flight;
  logic [7:0] flight_oob;
  logic [2:0] flight_col;
  logic [7:0] null_bits;

  // Read the tile in a cycle the dispatcher leaves free
  assign null_re    = pending & null_rd_free;
  assign null_raddr = {set, pending_tile};
  assign can_take   = ~pending | null_rd_free;
  assign busy       = pending | flight;

  // Pick the column out of the tile
  always_comb begin
    for (int i = 0; i < 8; i++)
      null_bits[i] = null_rdata[8*i + int'(flight_col)];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending    <= 1'b0;
      flight     <= 1'b0;
      heap_error <= 1'b0;
    end else begin
      pending <= enqueue | (pending & ~null_rd_free);
      flight  <= null_re;
      if (clear)
        heap_error <= 1'b0;
      else if (flight && |(flight_oob & ~null_bits))
        heap_error <= 1'b1;
    end
  end

  logic pending_clk;

  rfmt_clock_gate u_pending_gate (
    .clk     (clk),
    .en      (enqueue),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_oob  <= enqueue_oob;
    pending_tile <= enqueue_tile;
    pending_col  <= enqueue_col;
  end

  always_ff @(posedge clk) begin
    if (null_re) begin
      flight_oob <= pending_oob;
      flight_col <= pending_col;
    end
  end

endmodule
