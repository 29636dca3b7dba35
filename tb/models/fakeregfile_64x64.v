// Behavioural model of fakeregfile_64x64

module fakeregfile_64x64 (
  input         rclk,
  input         ren_in,
  input  [5:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  reg [63:0] mem [0:63];
  reg [63:0] rd_q;

  // Read port
  always @(posedge rclk) begin
    if (ren_in)
      rd_q <= mem[raddr_in];
  end

  // Write the bits selected by the mask
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  assign rdata_out = rd_q;

endmodule
