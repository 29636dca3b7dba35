// String quote prefix count

module rfmt_str_quote_count (
  input  logic [15:0] quote,
  output logic [63:0] ahead,
  output logic [4:0]  total
);

  logic [4:0] sum [5][16];

  // Sum the flags with a Sklansky prefix tree
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      sum[0][i] = {4'd0, quote[i]};
    end

    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (((i >> level) & 1) == 1) begin
          sum[level + 1][i] = sum[level][i] + sum[level][((i >> level) << level) - 1];
        end else begin
          sum[level + 1][i] = sum[level][i];
        end
      end
    end
  end

  // Count the quotes ahead of each byte
  always_comb begin
    ahead[3:0] = 4'd0;
    for (int i = 1; i < 16; i++) begin
      ahead[4*i +: 4] = sum[4][i - 1][3:0];
    end
    total = sum[4][15];
  end

endmodule
