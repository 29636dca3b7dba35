Flow run 03: placement with two lanes
=====================================

After the first synthesis NUM_LANES was set to 2, the value that comes
nearest the planned 52,000 cells (run 01). This run took the two-lane design
from synthesis through detailed placement (``make place``, 8 threads) on a
clean checkout of commit c42e612, with the flow as committed there, and gives
the placed figures of the README.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die and core
     - 238.41 x 160.38 um die, 234.09 x 156.06 um core (aspect 1.500)
   * - Utilization at the floorplan
     - 47.95% (12,508.7 um2 of cells at scan size, 5,009.3 um2 of memories)
   * - Placed standard cells
     - 79,004, plus 5,141 taps and 9 memories
   * - Design area after placement
     - 17,491 um2, 48% utilization
   * - SLVT cells
     - 4,799 (6.1% of the standard cells)
   * - Scan flops
     - 15,197 in 16 chains (chain 15 holds the 266 ``hclk`` flops)
   * - Grid share of tracks
     - M6 16.6%, M7 13.0%
   * - Setup, func, slow corner, ideal clocks
     - +80.1 ps worst slack, TNS 0
   * - Setup, flow constraints (scan enable free), all corners
     - +21.6 ps worst slack, TNS 0
   * - Hold, func, fast corner, ideal clocks
     - -10.7 ps worst slack, TNS -322.7 ps (memory inputs, before the tree
       and hold repair)

The placement report gives::

   rfmt_place_report: worst setup slack, all corners
   worst slack max 21.63
   tns max 0.00
   Design area 17491 um^2 48% utilization.

The worst functional setup path at the slow corner runs through the DATE
conversion of lane 0, from ``u_date.century_guess_s1`` to
``u_date.century_day4_s2`` (+80.1 ps), behind a 42-load buffer on the first
net. It is inside the 5% target with room for the clock tree.

What was not checked
--------------------

Hold is not repaired before the clock tree, so the fast-corner hold misses at
the memory inputs are expected at this stage. Clock latency is ideal. The
run used the flow of commit c42e612; the grid check fix of the next commit
does not change the placement.
