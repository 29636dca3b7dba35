// Core reset synchronizer

module rfmt_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // Assert at once, release after two edges.
  // These are the only asynchronous-reset flops in the block and stay off the scan chains.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Hand reset to the tester in scan mode
  assign rst_n_out = scan_mode ? rst_n_in : stage2_q;

endmodule
