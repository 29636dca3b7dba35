// Lane result FIFO

module rfmt_fifo_field
  import rfmt_pkg::*;
#(
  parameter int WIDTH     = 71,
  parameter int TAG_WIDTH = 5,
  parameter int DEPTH     = FIELD_FIFO_DEPTH
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  input  logic                 push,
  input  logic [WIDTH-1:0]     push_data,
  input  logic                 pop,

  // Tags of the two oldest entries including this cycle's push. They are
  // the head of the next cycle without and with this cycle's pop. A tag
  // starts with the 5-bit length.
  output logic [TAG_WIDTH-1:0] first_tag,
  output logic                 first_valid,
  output logic [TAG_WIDTH-1:0] second_tag,
  output logic                 second_valid,

  output logic [4:0]                 head_len,
  output logic [WIDTH-TAG_WIDTH-1:0] head_body,
  output logic                 empty
);

  localparam int COUNT_WIDTH = $clog2(DEPTH) + 1;

  // Keep both pointers one-hot so that every read is a flat AND-OR and no
  // pointer bit fans out to the whole array.
  wire  [DEPTH*WIDTH-1:0] entry;
  logic [DEPTH-1:0]       write_ptr;
  logic [DEPTH-1:0]       read_ptr;
  logic [COUNT_WIDTH-1:0] count;

  // Store entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    rfmt_clock_gate u_gate (
      .clk     (clk),
      .en      (push && write_ptr[i]),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk)
      data <= push_data;

    assign entry[i*WIDTH +: WIDTH] = data;
  end

  // Advance the pointers
  logic write_clk;
  logic read_clk;

  rfmt_clock_gate u_write_gate (
    .clk     (clk),
    .en      (push),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  rfmt_clock_gate u_read_gate (
    .clk     (clk),
    .en      (pop),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge write_clk)
    if (rst)
      write_ptr <= DEPTH'(1);
    else
      write_ptr <= {write_ptr[DEPTH-2:0], write_ptr[DEPTH-1]};

  always_ff @(posedge read_clk)
    if (rst)
      read_ptr <= DEPTH'(1);
    else
      read_ptr <= {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};

  // Track occupancy with the late pop as the final select
  logic [COUNT_WIDTH-1:0] count_kept;

  assign count_kept = count + COUNT_WIDTH'(push);

  always_ff @(posedge clk)
    if (rst)
      count <= '0;
    else
      count <= pop ? count_kept - COUNT_WIDTH'(1) : count_kept;

  // Read the third tag for the case of a pop
  logic [TAG_WIDTH-1:0] head_tag;
  logic [TAG_WIDTH-1:0] second_stored;
  logic [TAG_WIDTH-1:0] third_stored;
  logic [TAG_WIDTH-1:0] third_tag;

  always_comb begin
    third_stored = '0;
    for (int i = 0; i < DEPTH; i++)
      if (read_ptr[(i + DEPTH - 2) % DEPTH])
        third_stored |= entry[i*WIDTH +: TAG_WIDTH];
  end

  // Bypass the entry written this cycle
  assign first_tag    = (count == COUNT_WIDTH'(0)) ? push_data[TAG_WIDTH-1:0] : head_tag;
  assign second_tag   = (count == COUNT_WIDTH'(1)) ? push_data[TAG_WIDTH-1:0] : second_stored;
  assign third_tag    = (count == COUNT_WIDTH'(2)) ? push_data[TAG_WIDTH-1:0] : third_stored;
  assign first_valid  = (count != '0) || push;
  assign second_valid = (count > COUNT_WIDTH'(1)) || (count == COUNT_WIDTH'(1) && push);

  // Hold registered copies of the two front tags, so that the take decision
  // never reads through the array
  always_ff @(posedge clk) begin
    head_tag      <= pop ? second_tag : first_tag;
    second_stored <= pop ? third_tag : second_tag;
  end

  // Read the rest of the head entry for the crossbar
  always_comb begin
    head_body = '0;
    for (int i = 0; i < DEPTH; i++)
      if (read_ptr[i])
        head_body |= entry[i*WIDTH + TAG_WIDTH +: WIDTH - TAG_WIDTH];
  end

  assign head_len = head_tag[4:0];
  assign empty    = (count == '0);

endmodule
