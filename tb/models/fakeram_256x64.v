// Behavioural model of fakeram_256x64

module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  reg [63:0] mem [0:255];
  reg [63:0] rd_q;

  // Read the old word and write the new one at the same edge
  always @(posedge clk) begin
    if (ce_in) begin
      rd_q <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

  assign rd_out = rd_q;

endmodule
