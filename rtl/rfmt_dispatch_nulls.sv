// Read dispatcher null tiles

module rfmt_dispatch_nulls (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        active,
  input  logic        cur_set,
  input  logic [3:0]  cur_bands,
  input  logic [1:0]  cur_tiles,
  input  logic        pend_valid,
  input  logic        pend_set,
  input  logic [1:0]  pend_tiles,
  input  logic        load,

  input  logic        band_done,
  input  logic [2:0]  row_in_band,
  output logic        tiles_ok,
  output logic [23:0] row_nulls,

  output logic        null_re,
  output logic [5:0]  null_raddr,
  input  logic [63:0] null_rdata
);

  // Band buffers
  // Two buffers of three tiles let the next band, or band 0 of the next batch,
  // arrive while the current band is issued.
  logic [63:0] tile [6];
  logic [1:0]  reserved;
  logic [1:0]  filled;
  logic        fill_buf;
  logic        issue_buf;

  // Fetch position
  logic [3:0]  fetch_band;
  logic        pend_started;
  logic        reading;
  logic [1:0]  read_grp;
  logic [1:0]  read_last;
  logic        read_set;
  logic [2:0]  read_band;
  logic        read_buf;

  // Read tags, aligned with the read and with its data
  logic        tag1_valid;
  logic [1:0]  tag1_grp;
  logic        tag1_buf;
  logic        tag1_last;
  logic        tag2_valid;
  logic [1:0]  tag2_grp;
  logic        tag2_buf;
  logic        tag2_last;

  // Choose the next band to fetch
  logic        start_cur;
  logic        start_pend;
  logic        start;
  logic        issue_read;
  logic [1:0]  grp;
  logic [1:0]  last_grp;
  logic        set;
  logic [2:0]  band;
  logic        buf_sel;

  assign start_cur  = !reading && !reserved[fill_buf] && active && (fetch_band < cur_bands);
  assign start_pend = !reading && !reserved[fill_buf] && !start_cur && pend_valid &&
                      !pend_started;
  assign start      = start_cur | start_pend;
  assign issue_read = start | reading;

  assign grp      = start ? 2'd0 : read_grp;
  assign last_grp = start_cur ? cur_tiles - 2'd1 : (start_pend ? pend_tiles - 2'd1 : read_last);
  assign set      = start_cur ? cur_set : (start_pend ? pend_set : read_set);
  assign band     = start_cur ? fetch_band[2:0] : (start_pend ? 3'd0 : read_band);
  assign buf_sel  = start ? fill_buf : read_buf;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading      <= 1'b0;
      fetch_band   <= 4'd0;
      pend_started <= 1'b0;
      fill_buf     <= 1'b0;
      issue_buf    <= 1'b0;
      reserved     <= 2'b00;
      filled       <= 2'b00;
      null_re      <= 1'b0;
      tag1_valid   <= 1'b0;
      tag2_valid   <= 1'b0;
    end else begin
      reading    <= issue_read && (grp != last_grp);
      null_re    <= issue_read;
      tag1_valid <= issue_read;
      tag2_valid <= tag1_valid;

      if (start) begin
        reserved[fill_buf] <= 1'b1;
        fill_buf           <= ~fill_buf;
      end

      // Hand band 0 of the next batch over when that batch is loaded
      if (load) begin
        fetch_band   <= (pend_started || start_pend) ? 4'd1 : 4'd0;
        pend_started <= 1'b0;
      end else begin
        if (start_cur)
          fetch_band <= fetch_band + 4'd1;
        if (start_pend)
          pend_started <= 1'b1;
      end

      if (tag2_valid && tag2_last)
        filled[tag2_buf] <= 1'b1;

      if (band_done) begin
        reserved[issue_buf] <= 1'b0;
        filled[issue_buf]   <= 1'b0;
        issue_buf           <= ~issue_buf;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      read_grp   <= grp + 2'd1;
      read_last  <= last_grp;
      read_set   <= set;
      read_band  <= band;
      read_buf   <= buf_sel;
      null_raddr <= {set, band, grp};
    end
    tag1_grp  <= grp;
    tag1_buf  <= buf_sel;
    tag1_last <= (grp == last_grp);
    tag2_grp  <= tag1_grp;
    tag2_buf  <= tag1_buf;
    tag2_last <= tag1_last;
  end

  // Capture the tiles straight from the null store
  for (genvar b = 0; b < 2; b++) begin : g_buf
    for (genvar g = 0; g < 3; g++) begin : g_tile
      logic        tile_clk;
      logic [63:0] tile_q;

      rfmt_clock_gate u_tile_gate (
        .clk     (clk),
        .en      (tag2_valid && (tag2_buf == 1'(b)) && (tag2_grp == 2'(g))),
        .rst     (rst),
        .test_en (test_en),
        .gclk    (tile_clk)
      );

      always_ff @(posedge tile_clk) begin
        tile_q <= null_rdata;
      end

      assign tile[3*b + g] = tile_q;
    end
  end

  // Take the row of the current band
  assign tiles_ok = filled[issue_buf];

  always_comb begin
    for (int g = 0; g < 3; g++)
      row_nulls[8*g +: 8] = tile[3*issue_buf + g][8*row_in_band +: 8];
  end

endmodule
