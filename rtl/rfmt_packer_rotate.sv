// Field rotator

module rfmt_packer_rotate #(
  parameter int WIDTH  = 8,
  parameter int LENGTH = 18
) (
  input  logic [LENGTH*WIDTH-1:0] field,
  input  logic [4:0]              pos,
  output logic [32*WIDTH-1:0]     placed
);

  localparam int LINE = 32 * WIDTH;

  // Rotate by pos[2:0] characters, then by whole groups of eight. This
  // split maps to fewer cells than a binary barrel shifter.
  logic [7:0]      fine_select;
  logic [3:0]      coarse_select;
  logic [LINE-1:0] padded;
  logic [LINE-1:0] fine;

  assign fine_select   = 8'b1 << pos[2:0];
  assign coarse_select = 4'b1 << pos[4:3];
  assign padded        = LINE'(field);

  always_comb begin
    fine = '0;
    for (int k = 0; k < 8; k++)
      if (fine_select[k])
        fine |= padded << (k * WIDTH);
  end

  always_comb begin
    placed = '0;
    for (int k = 0; k < 4; k++)
      if (coarse_select[k])
        placed |= (fine << (k * 8 * WIDTH)) | (fine >> ((LINE - k * 8 * WIDTH) % LINE));
  end

endmodule
