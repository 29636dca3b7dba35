Run eco-01: the NaN ECO on the routed database of release 1.2
=============================================================

Release 1.3 prints every FP32 NaN as ``nan``. The RTL change clears the sign
of a NaN in the numeric lane's first stage (``eco/nan.patch``), so only the
next state of ``negative_q[1]`` in each of the two numeric lanes changes.
This run made the ECO on the routed database of release 1.2 (run flow-20,
``6_final.odb`` with SHA-256 cfb01a55...), in the build of run flow-20 with
the ECO scripts of commit 3c00006 (the make file as of commit 9cf7f21).

Cones
-----

``make eco-synth`` synthesized the patched copy with the frozen script:
83,251 cells against the base's 83,636. Synthesis made different choices
across the whole netlist, so that 8,784 of the 32,090 endpoints differ in
structure. The cone search (``eco/rfmt_eco_cones.py``) therefore compares
the two netlists by simulating both on 4,608 shared random patterns (blocks
of them sparse or dense) at every register output and input port. It
matched the six unnamed registers by their named inputs and found::

   rfmt_eco_cones: 32090 endpoints in both netlists
   rfmt_eco_cones: 2 endpoints whose next state changes
   rfmt_eco_cones: 5 cells to copy, 5 new nets

The two endpoints are ``g_lane[0].u_num_lane.negative_q[1]/D`` and
``g_lane[1].u_num_lane.negative_q[1]/D``. Lane 1 needs one new gate
(AOI211x1), lane 0 four (OR3x1, OR4x1, OA21x2, OA211x2), since the patched
netlist builds its NaN test from other nets there.

Database stage
--------------

``eco/rfmt_eco_apply.tcl`` read the base's final database, removed the
fill, created the five cells, joined their inputs to the base nets and
moved each ``negative_q[1]/D`` to its new cone. The two gates that had
driven those inputs (``_142859_`` and ``_143462_``, both NOR2x1) lost their
only load and were removed; nothing behind them died. The new cells were
placed at the centre of the cells they connect to and legalized with every
other cell locked. 22 nets changed their pins (the 5 new nets and 17 base
nets that gained or lost a load), and their wires were cleared. On the
estimated parasitics of the incremental global route, the new paths meet
setup by over 500 ps and hold by 40.5 ps (lane 0) and 45.4 ps (lane 1) at
the fast corner.

Why the earlier ECO routes stopped
----------------------------------

Runs flow-09, flow-13 and flow-17 stopped in detailed routing with DRT-1231
(a pin without access point) on scan flops far from the change. A detailed
route of the unchanged database (no cell or net touched, fill removed, six
threads) stopped the same way, in its first pass::

   [ERROR DRT-1231] Pin u_packer.g_lane\[1\].u_fifo.g_entry\[9\].data\[35\]/SE does not have access point

So the change is not the cause, and neither is the stored pin-access
analysis: this database holds none, the router computed its own (the same
401 access patterns and 9,784 via access points as in run flow-20's
detailed route), and run flow-17 failed on a database that kept the stored
one. The router's code and the failing pin show the cause. The detailed
router works in windows of whole global-route cells (seven wide in its
first passes, 570 database units each, at an offset that changes from pass
to pass). On a routed database it takes, in each window, every already
routed net whose wire meets one of its pins inside the window, and stops if
none of that pin's access points lies in the window. The scan-enable pin of
SDFHx1 is an M2 bar 1.02 um long across the cell, which an M2 wire can meet
anywhere along its length. The failing pin starts 11 database units left of
the window edge at x = 211,470, its wire meets it in the left window, and
its access points lie in the right one. The router never meets an M1 pin
away from an access point, so only pins with shapes on a routing layer
(the scan-enable, scan-in, data and clock pins of the scan flop, and some
memory pins) can stop it.

``eco/rfmt_eco_access.py`` now runs the router's pin access before the
route, finds every pin that its wire meets in another global-route cell
than the pin's preferred access point, and clears the wires of those nets,
keeping their global-route guides.

Attempt 1: windows at the first pass's offset only
--------------------------------------------------

The first version checked only the first pass's window grid (seven cells,
offset 0). It cleared 806 nets besides the 22 of the change. Pin access
took 7 min 18 s on ten threads. The first pass then passed, where the
unchanged database had stopped (7,400 violations, 11 min 9 s), and so did
the second (773 violations, 9 min 54 s), but the third pass, at another
offset, stopped::

   [ERROR DRT-1231] Pin u_packer.g_lane\[0\].u_fifo.g_entry\[1\].data\[30\]/SI does not have access point
   [ERROR DRT-1231] Pin u_packer.g_lane\[1\].u_fifo.g_entry\[21\].data\[43\]/D does not have access point
   [ERROR DRT-1231] Pin u_packer.u_out.g_skid\[0\].data\[113\]/D does not have access point

Attempt 2: every cell edge
--------------------------

The check now takes every global-route cell edge, so that no pass's window
can fall between a wire and a pin's access points. On the same placed
database it clears 2,641 nets (pins at scan-enable 8,221, scan-in 1,123,
data 847, clock 82, memory 12; 112 pins have no preferred access point and
count as met)::

   rfmt_eco_access: 132575 pins lie across cell edges; 10278 are met by their wire in a cell without the preferred access point, and 112 have no preferred access point
   rfmt_eco_access: 2641 nets cleared for routing (0 of them changed by the ECO)

The detailed route then finished clean on twelve threads in 2,218 s (pin
access 7 min, then the passes below), with no DRT-1231::

   Pass                     Violations   Time
   0                        11,473       12 min 25 s
   1                        1,093        10 min 49 s
   2                        552          3 min 9 s
   3                        33           1 min 32 s
   4, 5 (guide tiles)       3, 3         5 s
   6 (stubborn tiles)       0            55 s
   rfmt_eco_route: 0 routing violations, 0 unrouted nets

Fill, the final report, the GDS and the two finishing steps of the base
(GDS dates, no stored pin access: 14,276 access points removed) followed in
``make eco-final``. Sign-off's ``frozen`` check against the base's final
database::

   pass ports, pins, pin_order, outline, clock_tree, placement: 0 changes
   figures: cells_added=5 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=2569

Of the 2,663 nets whose wires were cleared, 2,569 came out with other wires;
the rest were routed exactly as before.

Time
----

================================  ============================
Stage                             Time
================================  ============================
synthesis of the patched copy     about 10 min (one thread)
cone search                       20 s
cone copy, placement, global      about 3 min
route
pin access and analysis           7 to 9 min (ten threads)
detailed route                    37 min (twelve threads)
final report and GDS              about 12 min
================================  ============================

What was not run
----------------

The route was not repeated on a clean clone in this run; ``make signoff``
builds the same stages from a clean checkout. The analysis uses each pin's
preferred access point only, since the other access points are not readable
through the database's Python interface, and so clears nets that would have
passed.
