// String quote doubling network

module rfmt_str_expand (
  input  logic [127:0] data,
  input  logic [63:0]  shift,
  output logic [255:0] expanded
);

  logic [31:0]  used  [5];
  logic [127:0] moves [5];
  logic [255:0] bytes [5];

  // Load the block into the low half
  assign used[0]  = {16'h0000, 16'hffff};
  assign moves[0] = {64'd0, shift};
  assign bytes[0] = {{16{8'h22}}, data};

  // Take the largest step first
  //
  // Going from the top bit down keeps every intermediate position distinct,
  // because the shifts never decrease and grow by at most one per byte. A
  // bottom-up order would let two bytes meet.
  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
    rfmt_str_expand_step #(
      .BIT (3 - stage)
    ) u_step (
      .used_in   (used[stage]),
      .shift_in  (moves[stage]),
      .bytes_in  (bytes[stage]),
      .used_out  (used[stage + 1]),
      .shift_out (moves[stage + 1]),
      .bytes_out (bytes[stage + 1])
    );
  end

  // Fill the second byte of each doubled quote
  for (genvar p = 0; p < 32; p++) begin : g_fill
    assign expanded[8*p +: 8] = used[4][p] ? bytes[4][8*p +: 8] : 8'h22;
  end

endmodule
