Seram-RFMT specification
========================

Seram-RFMT is the result formatter of the query-result offload chip. It turns
column batches from the column fetch engine into CSV text for the host DMA,
at 32 bytes per cycle on a 1.0 GHz core clock. The block is one flat level,
``rfmt``, built on ASAP7 with seven metal layers. What is visible at its ports
and registers is given in the interface document (Seram-RFMT interface). This
document covers the structure, the unit contracts, the clocking, the
floorplan and the way a change is made to the frozen design.

Data path
---------

A batch of up to 64 rows and 24 columns arrives column by column. The batch
writer stores it in one of two staging sets. While the next batch fills the
other set, the read dispatcher walks the full set row by row, sends each
numeric value to a numeric lane and each string to the string lane, and
records the order of the fields in the packer's sequence FIFO. The lanes turn
values into text. The packer takes the fields back in column order, adds
delimiters and row terminators, and packs the bytes into 32-byte words.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Batch writer
     - ``rfmt_writer``
     - Captures the column stream, parses beats, checks the batch, writes
       banks, null tiles and heap, hands full sets to the dispatcher.
   * - Read dispatcher
     - ``rfmt_dispatch``
     - Reads three fields of a row a cycle, issues numeric fields against
       lane credits and strings to the string queue, pushes the sequence.
   * - Numeric lane
     - ``rfmt_num_lane``
     - One value a cycle to at most 16 characters, fixed latency, no stall.
   * - String lane
     - ``rfmt_str_lane``
     - Reads the heap 16 bytes a cycle, quotes and doubles quotes, emits
       pieces of up to 16 bytes against piece credits.
   * - Field packer
     - ``rfmt_packer``
     - Lane FIFOs, sequence FIFO, running offset, byte crossbar, output
       register and skid.
   * - Register file
     - ``rfmt_regs``
     - AHB-Lite slave on ``hclk``, configuration and snapshot crossings.

Wrappers keep cells and macros out of the units: ``rfmt_clock_gate`` (ICG),
``rfmt_sync`` (two-flop synchronizer), ``rfmt_reset_sync``, ``rfmt_bank_ram``
(``fakeram_256x64``), ``rfmt_null_ram`` (``fakeregfile_64x64``) and
``rfmt_heap_ram`` (``fakeregfile_128x64``). Shared constants are in
``rfmt_pkg``.

Staging memory
~~~~~~~~~~~~~~

Each set holds 64 rows by 24 columns of 32 bits in three banks of 256 words
of 64 bits. Set A is banks A0 to A2, set B is B0 to B2. Word
``g = 32c + floor(r/2)`` of column ``c`` and row ``r`` is in bank ``g mod 3``
at address ``floor(g/3)``, with even rows in bits ``[31:0]`` and odd rows in
``[63:32]``. Since 32 is 2 modulo 3, three consecutive columns of one row lie
in three different banks, as do three consecutive words of one column. A
value beat is four consecutive words of one column.

The null store holds 8-row by 8-column tiles, one 64-bit word each. Tile
``(band, group)`` covers rows ``8 band`` to ``8 band + 7`` and columns
``8 group`` to ``8 group + 7``, and lies at address ``{set, band[2:0],
group[1:0]}``. Bit ``8i + j`` of a tile is row ``8 band + i``, column
``8 group + j``. A null beat is written with one masked write for each row
band of the batch.

The heap of a set is 1,024 bytes in 64 blocks of 16 bytes. Block ``j`` holds
heap bytes ``16j`` to ``16j + 15``. Its low 8 bytes are in heap macro 0 and
its high 8 bytes in heap macro 1, both at address ``{set, j[5:0]}``, byte 0 of
a word in bits ``[7:0]``. The string lane reads one block a cycle from both
macros at one address.

A set returns to the writer only when the dispatcher has issued the batch's
last field and the string lane has read its last heap block. A busy bit for
each set is cleared by the later of the two events.

Field order and credits
~~~~~~~~~~~~~~~~~~~~~~~

The dispatcher issues a group of consecutive columns of one row in a cycle.
A group holds at most three columns, at most ``NUM_LANES`` numeric columns and
at most one string column, never crosses a row, and takes its numeric columns
to lanes 0, 1 and 2 in column order. For each entry it pushes the lane code
into the sequence FIFO in the same cycle. Each numeric lane has a credit
counter in the dispatcher, set to the depth of that lane's FIFO at reset; a
field is issued to a lane only with a credit, and the packer returns one
credit each time it pops that FIFO. The numeric lanes therefore never stall.

The string lane takes descriptors from its own queue, which the dispatcher
fills against queue credits. The dispatcher also sends one end-of-batch marker
through the queue after the last field of a batch. The string lane emits text
in pieces of up to 16 bytes and takes one piece credit for each, so a string of
any length fits its FIFO. Without a credit it pauses its heap reads.

Packing
~~~~~~~

Each cycle the packer takes, in column order, the longest run of sequence
entries that holds at most 32 bytes, at most one piece from each lane, and
ends after a string piece that is not the last of its field and after the
last field of a batch. The length of a field includes its delimiter or
terminator. The running offset is the carried offset plus the lengths taken,
modulo 32. It is the one loop that must close in a cycle, so its inputs
(lengths, valid bits and lane codes of the heads) come from registers, and the
byte rotation and merge are pipelined behind it. The last word of a batch
leaves with ``csv_tlast`` and the offset returns to 0.

With ``NUM_LANES`` = 2, two numeric fields of at most nine characters and
their delimiters are at most 20 bytes, so a 12-column numeric row leaves every
six cycles. The rate holds for batches of 16 rows or more. The rate of other
lane counts is not specified.

Unit contracts
--------------

All units but ``rfmt_regs`` run on ``core_clk`` and take an active-high
synchronous reset ``rst`` from the core reset tree. Only control state is
reset. Register groups of 16 flops or more with a common load enable are
clocked through ``rfmt_clock_gate``, whose gate stays open while ``rst`` is
high. Every core unit has an input ``test_en``, driven by ``scan_en``, for the
test enable of its clock gates. The constants below are in ``rfmt_pkg``.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Use
   * - ``TYPE_INT32``, ``TYPE_DECIMAL``, ``TYPE_DATE``, ``TYPE_FP32``, ``TYPE_STRING``
     - 0 to 4
     - column type codes
   * - ``FIELD_FIFO_DEPTH``
     - 24
     - each numeric lane FIFO, and the dispatcher's initial lane credits
   * - ``PIECE_FIFO_DEPTH``
     - 16
     - string piece FIFO, and the string lane's initial piece credits
   * - ``SEQ_FIFO_DEPTH``
     - 32
     - sequence FIFO
   * - ``STR_QUEUE_DEPTH``
     - 4
     - string descriptor queue, and the dispatcher's initial queue credits
   * - ``LANE_STRING``
     - 3'd7
     - lane code of the string lane in the sequence FIFO

Numeric field record
~~~~~~~~~~~~~~~~~~~~

A numeric lane gives a compact record that the packer expands to ASCII after
its FIFO.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``len``
     - 5
     - characters, 0 for a null field, at most 15
   * - ``special``
     - 2
     - 0 text in ``sym``, 1 ``inf``, 2 ``nan``; for 1 and 2 a ``sym[0]`` of
       ``4'hA`` adds a leading ``-`` and ``len`` is 4, else ``len`` is 3
   * - ``sym``
     - 64
     - character ``i`` in ``[4i +: 4]``, ``i = 0`` first: ``0`` to ``9``
       digits, ``A`` ``-``, ``B`` ``.``, ``C`` ``e``, ``D`` ``+``;
       characters at ``i >= len`` are 0

From release 1.3 the lane clears the sign of a NaN in its first stage, so a
NaN record never has the leading ``-`` and its ``len`` is 3.

Module ports
~~~~~~~~~~~~

Signals without a clock named are on ``core_clk``. ``[N]x[W]`` is an unpacked
array of ``N`` entries of ``W`` bits, flattened in ports as ``N*W`` bits with
entry ``n`` at ``[n*W +: W]``.

``rfmt_writer``: ``clk``, ``rst``; ``col_tdata[255:0]``, ``col_tvalid``,
``col_tlast`` (raw ports, captured inside, and the last two also into the
ready register), ``col_tready`` (registered);
``cfg_valid``, ``cfg_enable``, ``cfg_crlf``, ``cfg_delim[7:0]`` (CRLF and
DELIM are sampled at the edge that loads the ready register from ENABLE, and
a header takes that sample);
bank writes ``bank_we[2:0]``, ``bank_waddr[3x8]``, ``bank_wdata[3x64]`` and
``fill_set`` (the set that the writes go to); null store writes ``null_we``,
``null_waddr[5:0]``, ``null_wdata[63:0]``, ``null_wmask[63:0]``; null store
reads for the heap check ``null_re``, ``null_raddr[5:0]``, ``null_rdata[63:0]``
(one cycle after ``null_re``), taken only in a cycle where ``null_rd_free``
is high; heap writes ``heap_we``, ``heap_waddr[6:0]``, ``heap_wdata[127:0]``
(one 16-byte block to both macros); the batch descriptor to the dispatcher
``batch_valid``, ``batch_ready``, ``batch_set``, ``batch_rows[6:0]``,
``batch_cols[4:0]``, ``batch_types[24x3]``, ``batch_scales[24x4]``,
``batch_crlf``, ``batch_delim[7:0]``; set release pulses
``disp_set_done[1:0]`` and ``str_set_done[1:0]``; events for the counters
``ev_batch_ok``, ``ev_batch_rows[6:0]``, ``ev_batch_drop``,
``ev_drop_cause[2:0]``; ``idle``.

``rfmt_dispatch``: ``clk``, ``rst``; the batch descriptor as above;
``read_set``, ``bank_re[2:0]``, ``bank_raddr[3x8]``, ``bank_rdata[3x64]``
(one cycle after ``bank_re``); ``null_re``, ``null_raddr[5:0]``,
``null_rdata[63:0]``; for each lane ``k < NUM_LANES``: ``lane_valid[k]``,
``lane_type[NUM_LANESx3]``, ``lane_scale[NUM_LANESx4]``, ``lane_null[k]``,
``lane_value[NUM_LANESx32]``, and ``lane_credit[k]`` in; the string queue
``sq_valid``, ``sq_offset[10:0]``, ``sq_len[10:0]``, ``sq_null``, ``sq_set``,
``sq_eob`` (end-of-batch marker, no field), ``sq_credit`` in; the sequence
``seq_push[2:0]`` (entries 0 to 2, contiguous from 0), ``seq_lane[3x3]``,
``seq_eor[2:0]`` (last field of a row), ``seq_eob[2:0]`` (last field of the
batch), ``seq_crlf``, ``seq_delim[7:0]``, and ``seq_ready`` in;
``disp_set_done[1:0]``; ``idle``.

``rfmt_num_lane``: ``clk``, ``rst``; ``in_valid``, ``in_type[2:0]``,
``in_scale[3:0]``, ``in_null``, ``in_value[31:0]``; ``out_valid``,
``out_len[4:0]``, ``out_special[1:0]``, ``out_sym[63:0]``. The latency is 10
cycles: a value taken with ``in_valid`` in cycle t gives its record with
``out_valid`` in cycle t + 10. The inputs feed the first stage directly, so
they must come from registers.

``rfmt_str_lane``: ``clk``, ``rst``; the string queue inputs as above and
``sq_credit`` out (one pulse for each descriptor or marker popped); heap reads
``heap_re``, ``heap_raddr[6:0]``, ``heap_rdata[127:0]`` (one cycle after
``heap_re``); pieces ``p_valid``, ``p_len[4:0]`` (0 to 16), ``p_bytes[127:0]``
(byte 0 in ``[7:0]``), ``p_last`` (last piece of the field), and
``p_credit`` in; ``str_set_done[1:0]``; ``idle``. A null string gives one
piece of length 0, an empty string one piece ``""``.

``rfmt_packer``: ``clk``, ``rst``; for each lane ``n_valid[k]``,
``n_len[NUM_LANESx5]``, ``n_special[NUM_LANESx2]``, ``n_sym[NUM_LANESx64]``,
and ``n_credit[k]`` out; the pieces as above and ``p_credit`` out; the
sequence as above and ``seq_ready`` out (pushes are allowed in any cycle in
which it is high); ``csv_tdata[255:0]``, ``csv_tkeep[31:0]``, ``csv_tvalid``,
``csv_tlast`` (from registers), ``csv_tready`` (raw port, load enable of the
output register and skid entry); ``ev_word``; ``idle``.

The sequence FIFO keeps ``SEQ_FIFO_DEPTH`` entries in its array, plus a
register stage of ``2 * (NUM_LANES + 1)`` entries and a take window of
``NUM_LANES + 1`` entries. ``seq_ready`` is high while the array has room for
three pushes, and low while the packer holds four batches and the next push
could start another. ``n_credit`` and ``p_credit`` pulse for one cycle, one
cycle after the record leaves its FIFO. ``ev_word`` pulses one cycle after the
word is taken. ``idle`` stays low while a batch in the sequence FIFO is still
open.

A lane credit travels from the dispatcher's issue through the bank read (three
cycles), the numeric lane (eleven), the FIFO write, the take window and the
credit register back to the dispatcher in about 18 cycles. Each numeric lane
FIFO therefore has 24 entries, so that a lane can take a field every cycle at
steady state with margin for the take window.

``rfmt_regs``: ``hclk``, ``hresetn`` and the AHB ports; ``core_clk``,
``core_rst``; core side ``cfg_valid``, ``cfg_enable``, ``cfg_crlf``,
``cfg_delim[7:0]``; events ``ev_batch_ok``, ``ev_batch_rows[6:0]``,
``ev_batch_drop``, ``ev_drop_cause[2:0]``, ``ev_word``, ``core_idle``;
parameter ``NUM_LANES`` for ``INFO``.

Clocks, resets and crossings
----------------------------

``core_rst_n`` enters ``rfmt_reset_sync``, two flops with asynchronous reset
that are not scanned and are bypassed by ``scan_mode``. Its output drives a
registered tree of two levels, one register for each unit, so the units leave
reset four ``core_clk`` edges after the release at the pin. Assertion bypasses
the first level, so the units are in reset from the second ``core_clk`` edge
after assertion at the pin. Because AXI4-Stream asks TVALID low during reset,
``csv_tvalid`` and ``col_tready`` are the units' registers ANDed with the
synchronizer's output, which falls as soon as ``core_rst_n`` is asserted. Both
are therefore low from the assertion to the release, without waiting for an
edge. The assertion path from the pin through the synchronizer's clear to the
two outputs is not timed: static timing does not propagate through clear
arcs, so a ``set_max_delay`` on it matches no path. It is two gates and the
wire across the die. The release cannot change either output, because the
registers that the synchronizer gates are held in reset for two more edges,
so that path is a false path. The implementation constraints, which leave
``scan_mode`` free, declare the path from ``core_rst_n`` to the two outputs
false as well: besides the clear arc, it runs there only through the reset
bypass that ``scan_mode`` selects, and in test the ``shift`` mode holds
``core_rst_n`` high (run flow-18).

The ``hclk`` domain uses ``hresetn`` directly as its synchronous reset. A
transfer in the first cycle after release is therefore taken.

The register file sends ``CTRL`` and ``DELIM`` to the core, and the core
sends its counter snapshot back, each with a four-phase handshake through
``rfmt_sync`` synchronizers. Each direction sends from a holding register
that is never reset. The holding register loads only while its handshake is
idle (request low and the synchronized acknowledge low) and while the sending
side is out of reset, and the request rises one cycle after the load. If a
reset is sampled by some flops of an edge and missed by others, the request
cannot rise in that cycle, and one cycle later the reset holds every flop, so
the data that the other side may be capturing stays unchanged. The receiving
side captures the data in the cycle after its synchronized request rises.

A request can stay pending through a reset of the receiving side, since its
acknowledge is held low, so its data may be older than the reset. After its
own reset the receiving side therefore acknowledges the first request and
discards its data. The core sets ``cfg_valid`` only from a configuration
loaded after its release, and a read returns only a snapshot loaded after the
release of ``hresetn``. A ``DROPPED`` count that a core reset clears before
any snapshot carries it sets a core flag that the reset does not clear. The
next snapshot carries the flag, which sets ``ERROR.DROP``, and the flag clears
when that snapshot is acknowledged. Its value at power-up reaches only the
first snapshot after ``hresetn``, which is discarded.

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 1.0 ns
with ``set_false_path -hold``, and so, in ``func``, is ``core_rst_n`` into the
reset synchronizer. In ``shift`` the tester holds ``core_rst_n`` high, so it
is static there and held by case analysis.

Test
~~~~

Every flop is a scan flop except the two reset synchronizer flops. Scan uses
16 chains stitched by location after global placement. Chains 0 to 14 are on
``core_clk`` and chain 15 on ``hclk``, and no chain ends on the first stage of
a synchronizer. In ``shift`` both clocks run at 100 MHz with ``scan_en`` and
``scan_mode`` at 1, and in ``func`` both are 0. ``scan_en`` is the test enable
of every clock gate.

Sizes and margins
-----------------

The outline follows from the synthesized netlist at scan size. With two lanes
the standard cells take 12,509 um2 and the nine memories 5,009 um2, so a
utilization of 48% needs a core of 36,500 um2. At width to height 3:2 that is
a core of 234.1 by 156.1 um (578 rows), and a die of 238.4 by 160.4 um with a
margin of 2.16 um. The planned size of 52,000 cells was an estimate made
before synthesis, and it is corrected to the measured 83,627 synthesized cells
with ``NUM_LANES`` = 2 (run signoff-03, size check; 82,254 in run signoff-01,
before the packed ``acc_byte`` and synthesis without FSM recoding). One numeric lane costs
about 26,000 cells (run flow-01), so 2, the smallest lane count accepted, is
the nearest that the design can come to the estimate.

The port budgets leave at least half the period for wire. The column stream
has 450 ps outside, so 550 ps remain inside for a wire to the input register
at the west edge. The CSV stream has 500 ps outside, and ``csv_tready`` drives
the output register's load enable in the remaining 500 ps less the register's
setup. The AHB port has 1.25 ns outside of the 2.5 ns ``hclk`` period. A bank
read gives its data 218 ps after the clock at the typical corner (240 ps with
the 10% derate), which leaves about 700 ps for the capture flop at the
channel mouth. Each memory input needs about 50 ps of hold buffering.

The M6 straps (0.288 um at 5.4 um pitch, VDD and VSS 0.096 um apart) block 13
of 84 tracks a pitch, about 15.6% over the core, and the M7 straps (0.544 um at
10.8 um pitch) 22 of 169, 13.6%. Both are under the 25% allowed.

Floorplan
---------

The outline is a rectangle of width to height 3:2, sized at the first
synthesis for 48% utilization (cells and macros over the core). It was fixed
at RTL freeze as a die of 238.41 by 160.38 um (38,236 um2), with a core of
234.09 by 156.06 um (578 rows) inside a margin of 2.16 um. The floorplan
script holds these numbers. Data flows from west to east.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West strip
     - column stream input registers, ``core_clk`` entry and root buffer at
       the southwest corner, reset synchronizer
   * - North macro band
     - banks A0, A1, A2 and heap macro 0
   * - South macro band
     - banks B0, B1, B2 and heap macro 1
   * - Staging band, between the macro bands
     - writer, dispatcher, null store (upright, pins east)
   * - Lane region
     - numeric lanes as stripes, string lane at the west next to the heaps
   * - Packer region, east
     - lane FIFOs, packer, output registers at the east edge
   * - Northeast corner
     - ``rfmt_regs``, with the AHB pins above it

The macros stay upright (R0 or MY), since their signal pins are on M4 along
one vertical edge and their supply stripes run horizontally on M4 across the
macro, and a rotated macro would put its stripes parallel to the M5 straps. In each band they stand in facing pairs (A0 with A1, A2 with
heap 0, and likewise in the south) around a routing channel of about 8 um that
opens into the staging band. Soft blockages keep standard cells out of the
channels, and the read capture flops sit at the channel mouths. Each macro
input needs about 50 ps of hold buffering at every corner.

The clock enters at the southwest corner. A root buffer by the pin (a BUFx24,
which the tree builder does not take for one of its own) drives one tree that
the builder balances over every sink, with its wire estimated on M5. Clock
nets route on M5 to M7, and the trunk nets, which feed only tree buffers, get
a rule of double spacing. They keep the minimum width, because the width
tables of these layers allow no double width (M5 takes 0.024 or 0.12 um, M6
and M7 0.032 or 0.16 um). The memory clock pins are taken off
before the tree is built, because the builder would put them on a tree of
their own. Afterwards each memory gets a BUFx12f beside its clock pins, fed
two levels above the nearest register leaf. A memory clock pin loads 25 fF,
so hanging it on a leaf directly would slow that leaf and its flops. The
targets are 350 ps of insertion and 80 ps of skew at every corner.

Signals route on M2 to M7. The grid is M1 and M2 rails, M5 and M6 straps at
the stock pitch, and M7 straps that carry the supply pins, with the M6 and M7
straps taking at most 25% of their tracks.

Seven-metal kit
---------------

The product has no M8 or M9, so the block is built on a copy of the installed
ASAP7 platform that ends at M7. The copy is derived at build time and is not
kept in the repository. You make it with ``make kit``, which runs
``kit/make_kit.py`` on ``$FLOW_HOME/platforms/asap7`` and writes the result to
``build/kit/asap7_7m``, then runs ``kit/check_kit.py`` on the result. The flow
settings point ``PLATFORM_DIR`` at that folder, so every stage, the final
extraction and the layout pictures read the seven-metal copy.

The script only removes. The layers above M7 are V7, M8, V8, M9, V9 and Pad,
and every file entry that names one of them is taken out of the copy:

.. list-table::
   :header-rows: 1

   * - File of the copy
     - Removed
   * - Technology LEF
     - the layers V7, M8, V8, M9, V9 and Pad, the vias VIA78, VIA89 and
       VIA9Pad, and the via rules M8_M7, M9_M8 and Pad_M9
   * - ``openRoad/make_tracks.tcl``
     - the track lines of M8, M9 and Pad
   * - ``setRC.tcl``
     - the resistance lines of V7 and V8
   * - KLayout technology (``asap7.lyt``)
     - the layer map entries of those layers (drawing, label and pin), and
       the connection and symbol lines that name them
   * - KLayout layer properties (``asap7.lyp``)
     - the entries of those layers
   * - KLayout DRC deck (``asap7.lydrc``)
     - every line that names one of them, and their names in the list of
       drawn layers
   * - OpenRCX rules (``rcx_patterns.rules``)
     - every table of a metal above 7, with ``LayerCount`` set to 7
   * - ``openlane/``
     - the whole folder, which this flow never reads and which lists M8 and
       M9 resistance

Everything else is kept as installed: M1 to M7, V0 to V6 and their vias and
via rules (VIA67, M7_M6 and the wide-metal M7_M6 rule among them), the
standard-cell and memory LEF, Liberty and GDS files, and the platform
settings, whose ``MAX_ROUTING_LAYER`` is already M7. The stock grid scripts
name no layer above M7 and are left as they are, and the block uses its own
grid script in their place.

The check proves the result in three ways. It reads the routing layers of the
technology LEF and requires M7 to be the last, it scans every text file of the
copy (LEF, Tcl, make, KLayout, DRC, extraction, SDC, configuration and Verilog
files) for a name above M7 and the extraction rules for a metal number above
7, and it requires ``MAX_ROUTING_LAYER`` to be M7. Each finding prints a
``MISS`` line and the check exits 1. Run kit-check shows it failing on the
stock platform (routing layers up to Pad and 221 lines that name a layer above
M7) and passing on the copy with no finding. The binary GDS and Liberty files
are not scanned, since they name no routing layer. The GDS layer check covers
the final layout instead, and in run flow-08 it found 4,610,774 shapes on M1
to M7 and none above. The trimmed extraction rules served the final
extraction of that run.

RTL freeze
----------

The RTL is frozen at commit 278eb52 with ``NUM_LANES`` = 2. The first pass
through clock tree and routing called for no RTL change that it could
confirm. Its one RTL-related miss, the clock insertion delay at the slow
corner, was met without regrouping the clock gates, by the trunk and H-tree
of clock tree attempt 4 (run flow-12).

The first whole sign-off run (run signoff-01) and the grouped run signoff-02
called for three RTL changes, and the design is rebuilt from the changed RTL
rather than patched. All keep the function and the outline.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``csv_tvalid`` and ``col_tready`` ANDed with the reset synchronizer's
       output
     - the gate-level runs from random starts saw ``csv_tvalid`` high at the
       first two edges after ``core_rst_n`` fell
   * - the writer's beat entries select their next content from the queue
       count alone, not from the pop decision
     - the worst setup path at the slow corner (-85.8 ps) ran from
       ``u_writer.count`` through the pop logic into the 300 selects of an
       entry
   * - the string lane's ``acc_byte`` is a packed array
       (``logic [ACC_BYTES-1:0][7:0]``) instead of an unpacked one
     - synthesis turned the unpacked array into a memory, widened it to three
       128-bit rows and named the flops after the rows, so the ``rtl`` check
       paired bytes 16 and 32 with RTL bytes 1 and 2 (273 registers of
       run signoff-01)

One synthesis setting changed for the same check: Yosys's FSM recoding is
switched off (``-nofsm``). It had recoded the writer parser's three-bit
``phase`` into six one-hot flops, two of them unnamed, and the ``rtl`` check
could not pair ``u_writer.col_tready`` (run signoff-02; cause and check in
run rtl-01).

Engineering change orders
-------------------------

A change to the function of a routed release can be made as a functional
engineering change order (ECO) on its routed database, with the sources left
as they are, so that ``make`` still rebuilds the base. Release 1.3 was made
that way from release 1.2. Its patch, stages and sign-off configuration are
kept under ``eco/`` (``eco/nan.patch``, ``eco/eco.mk``, ``eco/eco_patch.mk``,
``eco/eco_signoff.mk`` and ``eco/rfmt_eco.toml``) and run at commit 54a5817,
outside the build and CI. The stages copy the changed cones from a
resynthesized netlist, place the new cells with every other cell locked, and
route the changed nets again. Releases 1.4 and 1.5 add registers (in the
register file and the writer, and in the writer alone), so each is a new
implementation of the sources, which hold the NaN change of release 1.3 as
well.

The detailed router works on a routed database in windows of whole
global-route cells (seven wide in its first passes, at an offset that changes
from pass to pass). In each window it takes every routed net whose wire meets
a pin inside the window, and it stops with DRT-1231 if none of that pin's
access points lies inside the window. This happens at pins with shapes on a
routing layer (M2), such as the scan-enable, scan-in, data and clock pins of
the SDFHx1 scan flop, which an M2 wire can meet anywhere along the pin. An ECO
must therefore clear the wires of every net whose wire meets such a pin in
another global-route cell than the pin's access point
(``eco/rfmt_eco_access.py``), so that those nets are routed again.

Spare cells
~~~~~~~~~~~

The block has no spare cells, so a change after masks cannot be metal-only.
A metal-only change would need spare gates, and some spare flops, placed and
tied off before the base layers are frozen, a ``[frozen]`` keep of
``base_layers``, and a patch that only rewires spares. The cone copy would
then map the new cones onto spare gates instead of adding cells.
