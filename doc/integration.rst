Seram-RFMT integration
======================

Seram-RFMT is placed in the parent design as one hard block, ``rfmt``, with a
die of 238.41 by 160.38 um on ASAP7 with seven metal layers. The column stream
from the fetch engine enters on the west edge, the CSV stream to the host DMA
leaves on the east edge, the AHB-Lite port and ``hclk`` are on the north edge,
and the core clock, the core reset and scan are on the south edge. What the
ports do is given in Seram-RFMT interface. Release 1.5 is signed off.
Every figure below names the run that it comes from, and the open items at
the end affect integration.

Outline and pins
----------------

The die has its origin at its lower-left corner. The core lies 2.16 um (eight
rows) inside each edge, and the margin holds only pins and the ends of the
supply straps. The pin script places every signal pin on the die edge, and
spreads the west, east and north groups in dictionary order of their port
names. Pins on M4 are 0.240 um long and 0.024 um wide, and pins on M5 are
0.024 um wide and 0.240 um long.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Placement
   * - West
     - ``col_tdata[0]`` to ``col_tdata[255]``, ``col_tlast``, ``col_tready``,
       ``col_tvalid`` (259 pins)
     - M4
     - south to north in that order, spread evenly over the core height
       (y 2.16 to 158.22 um, about 0.60 um apart)
   * - East
     - ``csv_tdata[0]`` to ``csv_tdata[255]``, ``csv_tkeep[0]`` to
       ``csv_tkeep[31]``, ``csv_tlast``, ``csv_tready``, ``csv_tvalid``
       (291 pins)
     - M4
     - south to north in that order over the core height, about 0.54 um
       apart
   * - North
     - ``ahb_haddr``, ``ahb_hrdata``, ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hsel``, ``ahb_hsize``, ``ahb_htrans``,
       ``ahb_hwdata``, ``ahb_hwrite``, ``hclk``, ``hresetn`` (88 pins)
     - M5
     - west to east in that order over x 131.1 to 236.25 um, about 1.19 um
       apart, above the register file, with ``hclk`` and ``hresetn`` at the
       east end
   * - South
     - ``core_clk`` at x 3.16 um, ``core_rst_n`` at 4.16 um, ``scan_en`` at
       5.16 um, ``scan_mode`` at 6.16 um, then ``scan_in[n]`` and
       ``scan_out[n]`` 1.0 um apart for each chain ``n`` (36 pins)
     - M5
     - ``scan_in[0]`` at x 15.29 um, each later chain 14.26 um further east

``core_clk`` and ``core_rst_n`` sit at the southwest corner, where the
quadrant's clock spine ends, next to the root clock buffer and the reset
synchronizer.

Clock entry
-----------

``core_clk`` enters on M5 at x 3.16 um on the south edge. A BUFx24 beside the
pin drives a trunk to the core centre and an H-tree to 16 taps, with the
clock gates placed (and cloned) at the taps and one level of leaf buffers
below them, over every flop and the twelve memory clock pins. The specification's targets are 350 ps of insertion and 80 ps of
skew at every corner. You need the insertion to balance your clock spine
against the block.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (latest arrival, ps)
     - Earliest arrival (ps)
     - Skew (ps)
   * - slow (SS)
     - 310.2
     - 249.3
     - 60.9
   * - fast (FF)
     - 219.1
     - 170.9
     - 48.2

The figures are from ``make check-clock-tree`` on the routed and extracted
design of run flow-22 (in run signoff-10). An arrival is measured from the
``core_clk`` pin in the late analysis and includes the 5% late derate. Both
corners meet the targets. Sign-off's mean register arrival, which the port
budgets are counted from, is 257.1 ps at SS, 204.4 ps at TT and 177.2 ps at
FF (run signoff-10).

``hclk`` enters on M5 near the northeast corner and clocks only the 268 flops
of the register file's ``hclk`` side, which form scan chain 15. The same check
measures its tree without a limit: on the design of run flow-22 its latest
arrival is 160.2 ps with 29.7 ps of skew at SS, and 103.0 ps with 21.2 ps at FF
(run signoff-10).

Port budgets
------------

The functional constraints give each interface the budgets below. Each delay
counts from the mean clock arrival at the block's own registers, not from the
clock pin. Once the tree is built, the constraints take as their reference the
register whose arrival is nearest that mean at every corner. An input budget
of 450 ps therefore means that your launch register and wire may take 450 ps
after the block's mean register clock, leaving 550 ps inside. Clock your
registers on these paths close to the block's mean arrival (between the
earliest and the latest arrival above), because any difference counts against
your side of the budget.

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - Column stream
     - ``col_tdata``, ``col_tvalid``, ``col_tlast``
     - ``col_tready``
     - ``core_clk``
     - 450, 0
     - 450, 0
   * - CSV stream
     - ``csv_tready``
     - ``csv_tdata``, ``csv_tkeep``, ``csv_tvalid``, ``csv_tlast``
     - ``core_clk``
     - 500, 0
     - 500, 0
   * - Core reset
     - ``core_rst_n``
     - 
     - ``core_clk``
     - 400, 0
     - 
   * - Core scan
     - ``scan_en``, ``scan_mode``, ``scan_in[14:0]``
     - ``scan_out[14:0]``
     - ``core_clk``
     - 400, 0
     - 400, 0
   * - AHB-Lite
     - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hready``, ``ahb_hwdata``
     - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - ``hclk``
     - 1250, 0
     - 1250, 0
   * - Fabric reset and scan
     - ``hresetn``, ``scan_in[15]``
     - ``scan_out[15]``
     - ``hclk``
     - 1000, 0
     - 1000, 0

Every input is driven by a BUFx4_ASAP7_75t_L. Outputs are loaded with 2 fF,
except the CSV outputs (4 fF) and the AHB outputs (3 fF). ``core_rst_n`` is
also bounded by a maximum delay of 1.0 ns without clock latency and has no
hold check, because the synchronizer resolves its release. In the shift mode
every port has 4.0 ns in and out of the 10 ns period of its own clock, and
``core_rst_n`` is held high.

Note the inputs that are not captured in a register first. ``csv_tready``
drives the load enable of the output register and its skid entry directly,
``col_tvalid`` and ``col_tlast`` also feed the ``col_tready`` register,
and ``ahb_hsel``, ``ahb_htrans``, ``ahb_hready``, ``ahb_hsize`` and
``ahb_hwrite`` feed the ``ahb_hreadyout`` and ``ahb_hresp`` registers
directly. ``csv_tvalid`` and ``col_tready`` each pass one AND gate after their
register, whose other input is the reset synchronizer's output. Every other
output comes straight from a register.

Resets
------

Each clock domain has its own reset, and the ports of a domain accept nothing
while it is in reset. Both clocks must run for the whole minimum length of
either reset, because the length also covers the other domain's synchronizer
and capture.

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Minimum length
   * - ``core_rst_n``
     - asynchronous, at any time
     - may be asynchronous to ``core_clk`` at the pin. The two-stage
       synchronizer ``u_core_reset_sync`` releases the core synchronously,
       and the core units leave reset four ``core_clk`` edges after the
       release at the pin
     - 16 ``core_clk`` cycles and 4 ``hclk`` cycles
   * - ``hresetn``
     - sampled by the ``hclk`` flops as a synchronous reset
     - synchronous to ``hclk``, as AHB requires, and a transfer in the first
       cycle after the release is taken
     - 4 ``hclk`` cycles and 16 ``core_clk`` cycles

The minimum lengths are those of Seram-RFMT interface, section Resets. The
outputs behave as follows while a reset is asserted:

.. list-table::
   :header-rows: 1

   * - Output
     - During ``core_rst_n``
     - During ``hresetn``
   * - ``col_tready``
     - low from the assertion, without a clock edge, until after the
       release. It rises once the core has received its configuration,
       within 64 ``core_clk`` cycles and 8 ``hclk`` cycles of the release
     - follows its normal rules, since the core keeps working
   * - ``csv_tvalid``
     - low from the assertion, without a clock edge, until after the
       release, and a word on the port is withdrawn
     - unchanged
   * - ``csv_tdata``, ``csv_tkeep``, ``csv_tlast``
     - not reset, to be ignored while ``csv_tvalid`` is low
     - unchanged
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - unchanged, and a counter read returns the last snapshot
     - ``ahb_hrdata`` 0, ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY
   * - ``scan_out``
     - the last flop of each chain
     - the last flop of each chain

``csv_tvalid`` and ``col_tready`` are cleared through the synchronizer's
asynchronous reset, so a path runs from ``core_rst_n`` to both outputs without
a clock edge. Static timing does not propagate through the clear arcs, so
this path is not timed; it is two gates and the wire from the southwest corner
to the east edge, and you should allow for it when the sink samples
``csv_tvalid`` in the cycle of the assertion. The units behind them enter reset at the second ``core_clk``
edge after the assertion. The gate-level runs of run signoff-02, on the
gated design, pass from random starts.

Scan
----

Scan uses 16 mux-scan chains, stitched by location after global placement.
Chains 0 to 14 are clocked by ``core_clk`` and chain 15 by ``hclk``, and each
chain shifts on the rising edge of its own clock. The tester must hold
``scan_mode`` at 1 for the whole test, which bypasses the reset synchronizer.
While shifting it holds ``scan_en`` at 1, which also opens every clock gate,
runs both clocks at up to 100 MHz and holds ``core_rst_n`` high. In functional
operation tie ``scan_en`` and ``scan_mode`` low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length
     - Inverting
     - Clock
   * - 0, 3, 11
     - 995
     - yes
     - ``core_clk``
   * - 8
     - 997
     - yes
     - ``core_clk``
   * - 1, 2, 4 to 7, 9, 10, 12 to 14
     - 996
     - no
     - ``core_clk``
   * - 15
     - 268
     - no
     - ``hclk``

An inverting chain gives at ``scan_out`` the complement of the bit shifted in.
The lengths and inversions are those that the scan check of run signoff-10
traced in the final database of run flow-22, release 1.5, whose shift
simulation passed through all 16 chains and 15,206 scan flops. The two reset
synchronizer flops are the only flops that are not scanned. Only shift is
constrained and checked. No capture mode is constrained, and no test patterns
exist.

Supply
------

The block has one supply pair, VDD and VSS, at the kit's supply (0.70 V
typical, 0.63 V at SS, 0.77 V at FF). Its supply pins are its M7 straps. They
are 0.544 um wide, VDD and VSS 0.544 um apart, one pair every 10.8 um across
the core width, and they run vertically over the full die height to the north
and south edges. The grid below them, the track shares and the
IR drop are given in Seram-RFMT power grid.

Because the product has no layer above M7, your grid cannot cross the block.
Meet the M7 straps at their north and south ends, either by continuing your
own M7 straps on them at the same positions or by joining their ends with M6
straps that run along the edge outside the block. Take the exact strap
positions from the abstract LEF. The block's drop is computed with its M7
straps held at the supply, so your drop up to and along them adds to it.

Layers and blockages
--------------------

The block uses M1 to M7 and nothing above M7. The GDS layer check of run
signoff-10, on the layout of run flow-22, found 4,503,767 shapes on M1 to M7
and none above.

.. list-table::
   :header-rows: 1

   * - Use
     - Layers
   * - Signal routing
     - M2 to M7
   * - Clock nets
     - M5 to M7
   * - Supply grid
     - M1 and M2 rails, M5, M6 and M7 straps
   * - Signal pins
     - M4 (west and east), M5 (north and south)
   * - Supply pins
     - M7
   * - Memories
     - M1 to M4 inside each memory, pins and supply stripes on M4

Treat the whole outline as blocked on M1 to M7, and route nothing of your own
across it. The final database keeps no placement blockage, since the soft
blockages that keep cells out of the memory channels are removed before fill.

Memories
--------

The block contains nine memories, all upright. Each set of staging banks
stands in one band with a heap macro, and the null store stands between the
bands. The lower-left x positions follow from the memory placement script for
the frozen outline.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Orientation
     - Place (x in um)
     - Assumed power
   * - ``u_bank_a0.u_macro``, ``u_bank_b0.u_macro``
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - MY
     - 12.15, north and south band
     - 5 mW each
   * - ``u_bank_a1.u_macro``, ``u_bank_b1.u_macro``
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - R0
     - 36.94
     - 5 mW each
   * - ``u_bank_a2.u_macro``, ``u_bank_b2.u_macro``
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - MY
     - 55.78
     - 5 mW each
   * - ``u_heap0.u_macro``, ``u_heap1.u_macro``
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - R0
     - 80.57
     - 3 mW each
   * - ``u_null_ram.u_macro``
     - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - MY
     - 50.49, staging band
     - 3 mW

The set A banks and heap 0 stand flush with the top of the core, and the set B
banks and heap 1 flush with its bottom. The power figures are the
specification's assumptions, 39 mW for the nine. The kit's memories are
abstract models with typical views only. The block times them with twice the
cells' derate (10%), and every memory timing figure is an estimate.

Clock-domain crossings
----------------------

``core_clk`` and ``hclk`` are asynchronous, and the block needs no phase
relation between them. Every crossing is inside the register file or at the
core reset, as the sign-off configuration lists them:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
     - Registers
   * - Configuration and snapshot handshakes, request and acknowledge
     - two-stage synchronizer (``rfmt_sync``)
     - ``u_regs.cfg_req_q``, ``u_regs.cfg_ack``, ``u_regs.snap_req``,
       ``u_regs.snap_ack_q``
   * - Configuration data, ``hclk`` to ``core_clk``
     - holding register, loaded only while its handshake is idle and taken
       one cycle after the synchronized request
     - ``u_regs.cfg_hold_q``
   * - Counter snapshot, ``core_clk`` to ``hclk``
     - holding register, loaded only while its handshake is idle and taken
       when the synchronized request rises
     - ``u_regs.snap_hold``
   * - Core reset (functional mode)
     - two-stage reset synchronizer, bypassed by ``scan_mode``
     - ``core_rst_n`` into ``u_core_reset_sync``

In both modes the constraints bound every path between the two clocks with a
maximum delay of 1.0 ns that ignores clock latency, and drop the hold check on
them. ``core_rst_n`` has the same bound in the functional mode and is held
high by case analysis in shift. The crossings check of run signoff-10 found no
fault. At the parent level, keep the two clocks unrelated and take the block's
own bounds as they are.

Hand-off views
--------------

The routed GDS comes from the flow. The other hand-off views (netlist, SPEF
for each corner, SDC for each mode, abstract LEF and Liberty models at SS, TT
and FF) are built by ``make views`` from the routed database.
The SPEF of the slow and the fast corner rest on the same RC, because the
kit has one set of extraction rules.

The files carry no date of their build: the GDS has zeros in the date fields
of its library and structure headers, each SPEF has ``*DATE "not recorded"``,
and the memories' derate lines in the mode SDC are sorted. A rebuild of the
same database therefore gives the same bytes, and you can check each file
against its SHA-256 in the release manifest. ``release/manifest.rst`` lists
the hand-off files of release 1.5 (run flow-22).

The routed database ``6_final.odb`` keeps no pin-access analysis: ``make
final`` removes every stored access point, of the cells' pins and of the
block's pins, after the flow's last stage. The threaded analysis at global route does not repeat the
order in which it groups a cell's access points, so a database that kept them
would differ between two builds of one layout. Everything else in the
database (placement, wires, vias, the grid) is kept. A tool that routes the
block again needs a pin-access analysis first, which OpenROAD's ``pin_access``
command makes (Seram-RFMT specification, section Engineering change
orders).

Changes from release 1.4
------------------------

Release 1.5 is a new implementation of the sources (run flow-22), not an ECO,
so every cell may have moved and the timing models changed. The abstract LEF
is identical to that of release 1.4, so the outline, the pins and their order
are unchanged. The one functional change at the ports, described in
Seram-RFMT interface, section Configuration: a batch never takes the CRLF or
DELIM of a configuration that reached the core together with ENABLE 0. A
header that meets such a write is either accepted under the configuration
before it or waits until ENABLE is written 1 again. Well-formed traffic sees
the same ``col_tready`` and the same row rate.

Open items
----------

The whole sign-off run on the routed database of run flow-22 (run
signoff-10) passes every timing, electrical and physical check. These open
items bear on integration:

* The reset assertion path to ``csv_tvalid`` and ``col_tready`` is untimed
  (see the reset section).
