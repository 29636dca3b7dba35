// String quote doubling network step

module rfmt_str_expand_step #(
  parameter int BIT = 0
) (
  input  logic [31:0]  used_in,
  input  logic [127:0] shift_in,
  input  logic [255:0] bytes_in,
  output logic [31:0]  used_out,
  output logic [127:0] shift_out,
  output logic [255:0] bytes_out
);

  localparam int STEP = 1 << BIT;

  for (genvar p = 0; p < 32; p++) begin : g_position
    logic arrive;
    logic stay;

    assign stay = used_in[p] & ~shift_in[4*p + BIT];

    // Take the byte from one step down when it moves
    if (p >= STEP) begin : g_reach
      assign arrive               = used_in[p - STEP] & shift_in[4*(p - STEP) + BIT];
      assign bytes_out[8*p +: 8]  = arrive ? bytes_in[8*(p - STEP) +: 8] : bytes_in[8*p +: 8];
      assign shift_out[4*p +: 4]  = arrive ? shift_in[4*(p - STEP) +: 4] : shift_in[4*p +: 4];
    end else begin : g_edge
      assign arrive               = 1'b0;
      assign bytes_out[8*p +: 8]  = bytes_in[8*p +: 8];
      assign shift_out[4*p +: 4]  = shift_in[4*p +: 4];
    end

    assign used_out[p] = arrive | stay;
  end

endmodule
