// Numeric lane unit bench

module rfmt_num_lane_tb;

  localparam int LATENCY     = 10;
  localparam int MAX_VECTORS = 1024;

  logic        clk;
  logic        rst;
  logic        in_valid;
  logic [2:0]  in_type;
  logic [3:0]  in_scale;
  logic        in_null;
  logic [31:0] in_value;
  logic        out_valid;
  logic [4:0]  out_len;
  logic [1:0]  out_special;
  logic [63:0] out_sym;

  rfmt_num_lane dut (
    .clk         (clk),
    .rst         (rst),
    .test_en     (1'b0),
    .in_valid    (in_valid),
    .in_type     (in_type),
    .in_scale    (in_scale),
    .in_null     (in_null),
    .in_value    (in_value),
    .out_valid   (out_valid),
    .out_len     (out_len),
    .out_special (out_special),
    .out_sym     (out_sym)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // Vector: type, scale, null, value, then the expected len, special and sym
  logic [119:0] vectors [MAX_VECTORS];
  int           vector_count;
  int           sent_cycle [MAX_VECTORS];
  int           cycle;
  int           sent;
  int           received;
  int           errors;
  string        vector_file;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Check each record against its vector and its issue cycle
  always @(posedge clk) begin
    if (!rst && out_valid) begin
      logic [119:0] v;
      if (received >= sent) begin
        $display("ERROR cycle %0d: record without an input", cycle);
        errors = errors + 1;
      end else begin
        v = vectors[received];
        if (cycle + 1 - sent_cycle[received] != LATENCY) begin
          $display("ERROR vector %0d: record after %0d cycles, expected %0d", received,
                   cycle + 1 - sent_cycle[received], LATENCY);
          errors = errors + 1;
        end
        if (out_len != v[72:68] || out_special != v[65:64] || out_sym != v[63:0]) begin
          $display("ERROR vector %0d type %0d scale %0d null %0b value %08h: got len %0d special %0d sym %016h, expected len %0d special %0d sym %016h",
                   received, v[119:116], v[115:112], v[108], v[107:76], out_len, out_special, out_sym,
                   v[75:68], v[67:64], v[63:0]);
          errors = errors + 1;
        end
        received = received + 1;
        if (received % 100 == 0)
          $display("checked %0d of %0d records", received, vector_count);
      end
    end
  end

  initial begin
    cycle        = 0;
    sent         = 0;
    received     = 0;
    errors       = 0;
    vector_count = 0;
    // Fill with all ones, which no vector holds, to find the end of the file
    for (int i = 0; i < MAX_VECTORS; i++)
      vectors[i] = '1;
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "tests/conversions/lane_vectors.hex";
    $readmemh(vector_file, vectors);
    while (vector_count < MAX_VECTORS && vectors[vector_count] != '1)
      vector_count = vector_count + 1;
    $display("loaded %0d vectors", vector_count);
    if (vector_count == 0) begin
      $display("BENCH FAIL no vectors");
      $finish;
    end

    // Hold reset, then issue the vectors with a few idle cycles among them
    rst      = 1'b1;
    in_valid = 1'b0;
    in_null  = 1'b0;
    in_type  = '0;
    in_scale = '0;
    in_value = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    while (sent < vector_count) begin
      @(negedge clk);
      if ($urandom_range(0, 7) == 0) begin
        in_valid = 1'b0;
        in_value = $urandom;
      end else begin
        in_valid = 1'b1;
        in_type  = vectors[sent][118:116];
        in_scale = vectors[sent][115:112];
        in_null  = vectors[sent][108];
        in_value = vectors[sent][107:76];
        sent_cycle[sent] = cycle + 1;
        sent = sent + 1;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 4) @(negedge clk);

    if (received != vector_count) begin
      $display("ERROR %0d of %0d records received", received, vector_count);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("BENCH PASS %0d records", received);
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
