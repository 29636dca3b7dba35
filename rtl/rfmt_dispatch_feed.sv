// Read dispatcher lane feed

module rfmt_dispatch_feed #(
  parameter int NUM_LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,

  input  logic                    issue,
  input  logic [NUM_LANES-1:0]    issue_lane_valid,
  input  logic [NUM_LANES*2-1:0]  issue_lane_bank,
  input  logic [NUM_LANES*3-1:0]  issue_lane_type,
  input  logic [NUM_LANES*4-1:0]  issue_lane_scale,
  input  logic [NUM_LANES-1:0]    issue_lane_null,
  input  logic                    issue_string_valid,
  input  logic [1:0]              issue_string_bank,
  input  logic                    issue_string_null,
  input  logic                    issue_odd,
  input  logic                    issue_set,
  input  logic                    issue_eob,

  input  logic [3*64-1:0]         bank_rdata,

  output logic [NUM_LANES-1:0]    lane_valid,
  output logic [NUM_LANES*3-1:0]  lane_type,
  output logic [NUM_LANES*4-1:0]  lane_scale,
  output logic [NUM_LANES-1:0]    lane_null,
  output logic [NUM_LANES*32-1:0] lane_value,

  output logic                    sq_valid,
  output logic [10:0]             sq_offset,
  output logic [10:0]             sq_len,
  output logic                    sq_null,
  output logic                    sq_set,
  output logic                    sq_eob,

  output logic [1:0]              disp_set_done,
  output logic                    busy
);

  // Stage 1, bank read under way
  logic                   s1_valid;
  logic [NUM_LANES-1:0]   s1_lane_valid;
  logic [NUM_LANES*2-1:0] s1_lane_bank;
  logic [NUM_LANES*3-1:0] s1_lane_type;
  logic [NUM_LANES*4-1:0] s1_lane_scale;
  logic [NUM_LANES-1:0]   s1_lane_null;
  logic                   s1_string_valid;
  logic [1:0]             s1_string_bank;
  logic                   s1_string_null;
  logic                   s1_odd;
  logic                   s1_set;
  logic                   s1_eob;

  // Stage 2, read data captured
  logic                   s2_valid;
  logic [NUM_LANES-1:0]   s2_lane_valid;
  logic [NUM_LANES*2-1:0] s2_lane_bank;
  logic [NUM_LANES*3-1:0] s2_lane_type;
  logic [NUM_LANES*4-1:0] s2_lane_scale;
  logic [NUM_LANES-1:0]   s2_lane_null;
  logic                   s2_string_valid;
  logic [1:0]             s2_string_bank;
  logic                   s2_string_null;
  logic                   s2_odd;
  logic                   s2_set;
  logic                   s2_eob;
  logic [63:0]            capture [3];

  logic                   marker;
  logic                   marker_set;

  // Advance the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid        <= 1'b0;
      s1_lane_valid   <= '0;
      s1_string_valid <= 1'b0;
      s1_eob          <= 1'b0;
      s2_valid        <= 1'b0;
      s2_lane_valid   <= '0;
      s2_string_valid <= 1'b0;
      s2_eob          <= 1'b0;
      marker          <= 1'b0;
    end else begin
      s1_valid        <= issue;
      s1_lane_valid   <= issue_lane_valid;
      s1_string_valid <= issue_string_valid;
      s1_eob          <= issue_eob;
      s2_valid        <= s1_valid;
      s2_lane_valid   <= s1_lane_valid;
      s2_string_valid <= s1_string_valid;
      s2_eob          <= s1_eob;
      marker          <= s2_eob;
    end
  end

  // Stage registers
  logic s1_clk;
  logic s2_clk;

  rfmt_clock_gate u_s1_gate (
    .clk     (clk),
    .en      (issue),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (s1_clk)
  );

  rfmt_clock_gate u_s2_gate (
    .clk     (clk),
    .en      (s1_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_lane_bank   <= issue_lane_bank;
    s1_lane_type   <= issue_lane_type;
    s1_lane_scale  <= issue_lane_scale;
    s1_lane_null   <= issue_lane_null;
    s1_string_bank <= issue_string_bank;
    s1_string_null <= issue_string_null;
    s1_odd         <= issue_odd;
    s1_set         <= issue_set;
  end

  // Capture flops sit at the macro channel mouths
  always_ff @(posedge s2_clk) begin
    s2_lane_bank   <= s1_lane_bank;
    s2_lane_type   <= s1_lane_type;
    s2_lane_scale  <= s1_lane_scale;
    s2_lane_null   <= s1_lane_null;
    s2_string_bank <= s1_string_bank;
    s2_string_null <= s1_string_null;
    s2_odd         <= s1_odd;
    s2_set         <= s1_set;
    for (int j = 0; j < 3; j++)
      capture[j] <= bank_rdata[64*j +: 64];
  end

  // Pick each field by bank and row parity
  logic [31:0] lane_word [NUM_LANES];
  logic [31:0] string_word;

  always_comb begin
    logic [63:0] bank_word;

    for (int k = 0; k < NUM_LANES; k++) begin
      bank_word    = capture[s2_lane_bank[2*k +: 2]];
      lane_word[k] = s2_odd ? bank_word[63:32] : bank_word[31:0];
    end
    bank_word   = capture[s2_string_bank];
    string_word = s2_odd ? bank_word[63:32] : bank_word[31:0];
  end

  // Lane inputs
  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
    logic        lane_clk;
    logic [2:0]  type_q;
    logic [3:0]  scale_q;
    logic        null_q;
    logic [31:0] value_q;

    rfmt_clock_gate u_lane_gate (
      .clk     (clk),
      .en      (s2_lane_valid[k]),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      type_q  <= s2_lane_type[3*k +: 3];
      scale_q <= s2_lane_scale[4*k +: 4];
      null_q  <= s2_lane_null[k];
      value_q <= lane_word[k];
    end

    assign lane_type[3*k +: 3]    = type_q;
    assign lane_scale[4*k +: 4]   = scale_q;
    assign lane_null[k]           = null_q;
    assign lane_value[32*k +: 32] = value_q;
  end

  // String queue entry, then the end-of-batch marker one cycle later
  logic sq_clk;

  rfmt_clock_gate u_sq_gate (
    .clk     (clk),
    .en      (s2_string_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (sq_clk)
  );

  always_ff @(posedge sq_clk) begin
    sq_offset <= string_word[10:0];
    sq_len    <= string_word[26:16];
    sq_null   <= s2_string_null;
  end

  always_ff @(posedge clk) begin
    if (s2_eob)
      marker_set <= s2_set;
    if (s2_string_valid || marker)
      sq_set <= marker ? marker_set : s2_set;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid    <= '0;
      sq_valid      <= 1'b0;
      sq_eob        <= 1'b0;
      disp_set_done <= 2'b00;
    end else begin
      lane_valid       <= s2_lane_valid;
      sq_valid         <= s2_string_valid | marker;
      sq_eob           <= marker;
      disp_set_done[0] <= marker && !marker_set;
      disp_set_done[1] <= marker && marker_set;
    end
  end

  assign busy = s1_valid | s2_valid | marker | (|lane_valid) | sq_valid;

endmodule
