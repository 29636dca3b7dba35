Flow run 01: first synthesis and cell count
===========================================

The first synthesis of the whole top ``rfmt`` (``make synth``, NUM_LANES = 3)
ran once all units elaborated with ``read_slang``. It uses the WC (SS) Liberty
views, LVT first with SLVT allowed, an empty adder map, ``SYNTH_ARGS = -noabc``
and the ABC speed script at 1000 ps. DFFHQx4 and DFFLQx4 are excluded on the
make command line, because they have no scan twin, and SDF* and ICG* are left
usable, so that repair can size the scan flops and the instantiated clock
gates. The synthesis script ``flow/rfmt_synth.tcl`` names each flop after the
register bit it holds (``splitnets`` and ``rename -wire -move-to-cell`` ahead
of ``dfflibmap``), so flops read as ``u_writer.null_half_q`` or
``ahb_hrdata[0]`` in the netlist.

Result
------

The RTL changed between runs, so each count is given with the run it came
from. Every count is the number of cells in ``synth_stat.txt``, buffers and
ties included.

.. list-table::
   :header-rows: 1

   * - Run
     - NUM_LANES
     - Cells
     - Area (um2, memories included)
   * - first synthesis
     - 3
     - 108,144
     - 19,145
   * - netlist placed in run 02
     - 3
     - 99,421
     - 18,317
   * - latest RTL, side run in ``build/flow/lanes3``
     - 3
     - 104,726
     - 19,308
   * - latest RTL, side run in ``build/flow/lanes2``
     - 2
     - 78,227
     - 15,592

The placed netlist holds 16,263 flops (16,261 become scan flops), 171 clock
gates, 7,913 buffers from ABC and 12,298 SLVT cells. Named flops by unit:
packer lane FIFOs 3,549, piece FIFO 2,193, string lane 1,267, each numeric
lane about 1,175, dispatcher 1,026, writer entries 909, packer output 844,
register file 517.

Both lane counts lie far above the planned 52,000 cells. One numeric lane
costs about 26,000 cells with the latest RTL (104,726 less 78,227), so
NUM_LANES = 2 comes nearest the plan, and still at 1.5 times it. With the
latest RTL, NUM_LANES = 3 is above the 104,000-cell ceiling of the limits
file. NUM_LANES was then set to 2 for the placement runs.

What failed
-----------

The first run of the script stopped at ``rename``, which in a Yosys Tcl script
is Tcl's own command. It is now called as ``yosys rename``.
