Seram-RFMT power grid
=====================

The block has one supply pair, VDD and VSS, in a single voltage domain. Its
grid is built on M1, M2, M5, M6 and M7 by the project's grid script
(``flow/rfmt_pdn.tcl``), because the product has no M8 or M9 to carry a mesh
above the signals. The M7 straps are the block's supply pins, and everything
that the grid delivers reaches the cells and memories from them.

Grid by layer
-------------

Every strap layer carries one VDD and one VSS strap in each pitch. Offsets
are measured from the core edge, and widths, spacings and pitches are in um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Shape
     - Width
     - VDD to VSS spacing
     - Pitch
     - Offset
   * - M1
     - horizontal
     - rails on the row edges
     - 0.018
     - 
     - one rail per row edge (rows 0.27)
     - 0
   * - M2
     - horizontal
     - rails over the M1 rails
     - 0.018
     - 
     - as M1
     - 0
   * - M5
     - vertical
     - straps
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - M6
     - horizontal
     - straps
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - vertical
     - straps to the die edge, block pins
     - 0.544
     - 0.544
     - 10.8
     - 2.7

M1, M2, M5 and M6 keep the width and pitch of the stock ASAP7 grid. The M7
straps are added at 10.8 um, twice the M6 pitch, and run the full die height
to the north and south edges.

The layers are joined where they cross:

.. list-table::
   :header-rows: 1

   * - Connection
     - Cuts
   * - M1 to M2
     - V1 along the rails
   * - M2 to M5
     - stacked V2, V3 and V4 where an M5 strap crosses an M2 rail
   * - M5 to M6
     - V5 arrays from the kit's via rules
   * - M6 to M7
     - V6 arrays with a cut pitch of 0.34 um along M6 and 0.08 um across it
   * - memory M4 stripes to M5
     - V4 arrays, for memories at R0 or MY with a halo of 1.0 um

The V6 cut pitch is set by hand. The default array places the cuts 34 nm
apart, and the DRC deck asks for 45 nm.

Each memory carries its supply on horizontal M4 stripes across its whole
width. The vertical M5 straps cross them, and a memory must therefore stand
upright (R0 or MY). Rotated by 90 degrees, its stripes would run parallel to
the M5 straps and could not be reached.

Track share
-----------

The specification allows the straps to take at most 25% of the M6 and of the
M7 tracks. The grid script prints its own estimate for each layer at the
floorplan and stops the flow when either is above 25%. The figure that counts
comes from ``make check-shares`` on the routed database.

That check takes the drawn supply wires of VDD and VSS on each layer, leaves
out the vias and clips the wires to the core. A track counts as blocked along
a strap wherever a minimum-width wire on it would stand closer to the strap
than the layer's spacing rule for the strap's width (0.072 um on both layers).
The share is the blocked track length over the length of all tracks of the
layer across the core. On M6 the VDD and VSS straps of a pair stand 0.096 um
apart and block a shared track between them. The specification derives the
shares from these counts (section Sizes and margins), 13 of the 84 tracks in
an M6 pitch and 22 of about 169 in an M7 pitch.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - M6
     - M7
     - Limit
     - Result
   * - flow-08
     - routed and filled
     - 15.6%
     - 13.6%
     - 25%
     - PASS
   * - flow-18
     - routed and filled (in run signoff-05)
     - 15.6%
     - 13.6%
     - 25%
     - PASS
   * - flow-21
     - routed and filled (in run signoff-09)
     - 15.6%
     - 13.6%
     - 25%
     - PASS
   * - flow-22
     - routed and filled (in run signoff-10)
     - 15.6%
     - 13.6%
     - 25%
     - PASS
   * - physical-checks-01
     - placed copy with a second strap half a pitch from each
     - 31.3%
     - 26.5%
     - 25%
     - FAIL, as intended

Static IR drop
--------------

The specification's limit is a static drop of 3% per rail. It assumes 5 mW
for each 256x64 bank and 3 mW for each 1R1W register file, which gives 39 mW
for the nine memories (six banks and three register files). These are assumed
figures, because the kit's memories are abstract models whose views carry no
real power.

Sign-off computes the drop from its own power run. That run simulates the
final netlist with the testbench's ``workload`` run (see Seram-RFMT testbench,
section Runs), which streams 16 batches of 64 rows by 12 numeric columns at
full rate with ``csv_tready`` high, and takes the switching activity from it.
Sign-off picks this run because it is the bench run named ``workload`` in the
design description and the ``[power]`` table names no other. That table of the
sign-off configuration also adds the assumed memory power to each memory
instance (``macro_mw``), and the drop is then computed on each supply net with
the net fed at its block pins, which are the M7 straps. Sign-off uses its
typical corner for power, at which 3% of the 0.70 V supply is 21 mV.

Sign-off's drop on the routed design of run flow-22 (run signoff-10) is
2.01% on VDD (14.1 mV) and 1.90% on VSS (13.3 mV), on the workload's
98.56 mW. Runs signoff-02, signoff-03, signoff-05 and signoff-09 read 2.01%
and 1.89%, 2.014% and 1.897%, 2.012% and 1.894%, and 2.02% and 1.90% on the
routed designs of runs flow-10, flow-16, flow-18 and flow-21, with the same
grid. All are within the limit. (In run
signoff-01 the power run had stopped on a name clash between output registers
and their port bits, which the flops' ``_q`` names removed.)

The flow's own figure is higher. The report stage of the
flow runs the static analysis on the extracted routed design at the flow's
corner (SS, 0.63 V), with the timer's default activity and the memories'
Liberty views instead of the workload and the assumed memory power. It is an
estimate, and it is over the limit on both rails:

.. list-table::
   :header-rows: 1

   * - Run
     - Analysis
     - Corner
     - Activity and memory power
     - VDD
     - VSS
     - Limit
   * - flow-08
     - flow report stage, estimate
     - SS, 0.63 V
     - timer default, Liberty views
     - 5.95%
     - 5.87%
     - 3%
   * - flow-10
     - flow report stage, estimate
     - SS, 0.63 V
     - timer default, Liberty views
     - 5.77%
     - 6.15%
     - 3%
   * - signoff-02
     - sign-off power and drop, on flow-10
     - TT
     - workload, 5 mW and 3 mW per memory
     - 2.01%
     - 1.89%
     - 3%
   * - flow-16
     - flow report stage, estimate
     - SS, 0.63 V
     - timer default, Liberty views
     - 7.44%
     - 7.17%
     - 3%
   * - signoff-03
     - sign-off power and drop, on flow-16
     - TT
     - workload, 5 mW and 3 mW per memory
     - 2.014%
     - 1.897%
     - 3%
   * - flow-18
     - flow report stage, estimate
     - SS, 0.63 V
     - timer default, Liberty views
     - 7.96%
     - 7.74%
     - 3%
   * - signoff-05
     - sign-off power and drop, on flow-18
     - TT
     - workload, 5 mW and 3 mW per memory
     - 2.012%
     - 1.894%
     - 3%
   * - flow-21
     - flow report stage, estimate
     - SS, 0.63 V
     - timer default, Liberty views
     - 5.72%
     - 5.69%
     - 3%
   * - signoff-09
     - sign-off power and drop, on flow-21
     - TT
     - workload, 5 mW and 3 mW per memory
     - 2.02%
     - 1.90%
     - 3%
   * - flow-22
     - flow report stage, estimate
     - SS, 0.63 V
     - timer default, Liberty views
     - 6.38%
     - 5.71%
     - 3%
   * - signoff-10
     - sign-off power and drop, on flow-22
     - TT
     - workload, 5 mW and 3 mW per memory
     - 2.01%
     - 1.90%
     - 3%

Note that sign-off holds the M7 straps at the supply over their whole
length. A parent design reaches them only at their north and south ends, so
its own drop up to and along the M7 straps adds to the block's figure, and the
two must be budgeted together.

What is not done
----------------

No change has been made to the grid. Run flow-15 traced the flow's estimate
on the flow-08 database: about four fifths of the worst drop is across the
M1 and M2 rails, the V2 to V4 stacks and the M5 straps, and a grid with M5
straps of 0.216 um at 2.7 um, M6 straps of 0.416 um and M7 at 7.2 um reads
1.97% and 1.69% on that estimate (M6 20.4%, M7 19.5% of the tracks). It is
not routed, and sign-off passes with the present grid. Current density is not checked,
since the kit's technology LEF has no current limits.
