Flow run 04: placement with three lanes
=======================================

``make place FLOW_CORES=4 NUM_LANES=3`` ran the whole flow from synthesis, on
the RTL of commit 278eb52 and the flow files as later committed in c42e612,
with 104,726 cells after synthesis and 18,224 scan flops. It shows what the
third lane costs against the two-lane run 03. It took 44 minutes, of which
timing-driven global placement took 31. The
layout picture is ``build/flow/rfmt_place.png``, the functional timing reports
are ``build/flow/reports/asap7/rfmt/base/3_place_func_*.rpt``.

Floorplan and placement
-----------------------

The floorplan script sized the core at 254.772 by 169.830 um (aspect 1.5002)
for 47.95% utilization, memories and scan flops counted. The memories stand
upright in both bands with 8.07 um channels under soft blockages, the null
store sits in the staging band with its pins east, and the pins are on their
edges with ``core_clk`` 3.2 um from the southwest corner. Global placement
filled the lane and packer regions east of the memories and kept the channels
empty. 16 chains were stitched after global placement: chains 0 to 14 hold
1,197 or 1,198 ``core_clk`` flops each and chain 15 holds the 266 ``hclk``
flops. The placed design holds 106,489 instances, taps included.

Timing
------

Setup is reported at the slow corner in ``func`` (``constraints/rfmt_func.sdc``
with scan held off, scan flops and clock gates in, 5% derate, 30 ps
uncertainty, clocks ideal). Hold is at the fast corner, before the clock tree.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - after global placement and repair_design, flow SDC
     - -16.1
     - -953
     - not reported
   * - after setup repair, flow SDC
     - +13.1
     - 0
     - not reported
   * - placed, ``func``
     - +16.3
     - 0
     - -13.8 (TNS -610)

Setup meets the goal of -50 ps. 34 ``core_clk`` endpoints are within 50 ps.
Hold is left for repair after the clock tree, which is the next stage. The
two-lane design of run 03 placed with +80.1 ps, so the third lane costs about
64 ps of setup margin at this stage. The cause was not traced.

Long paths in the RTL
---------------------

The longest paths, with the number of cells between the flops:

.. list-table::
   :header-rows: 1

   * - Unit
     - Start register
     - End register
     - Cells
     - Slack (ps)
   * - ``rfmt_dispatch``
     - ``u_dispatch.row_last``
     - ``u_dispatch.cg_type[2]`` (also ``cg_scale``)
     - 23
     - +16.3
   * - ``rfmt_packer``
     - ``u_packer.u_take.run_len[22]``
     - ``u_packer.u_xbar.slot_mask[1][16]`` (also FIFO ``head_len``)
     - 20
     - +18.6
   * - ``rfmt_num_lane``, BCD
     - ``g_lane[2].u_num_lane.u_bcd.bcd_s3[15]``
     - ``g_lane[2].u_num_lane.digits_s9[34]``
     - 21
     - +30.2
   * - ``rfmt_num_lane``, date
     - ``g_lane[0].u_num_lane.u_date.century_guess_s1[1]``
     - ``g_lane[0].u_num_lane.u_date.century_day4_s2[5]``
     - 22
     - +42.1
   * - ``rfmt_num_lane``, FP32
     - ``g_lane[0].u_num_lane.u_fp32.window_s4[1]``
     - ``g_lane[0].u_num_lane.binary_s5[30]``
     - 21
     - +43.8

The dispatcher path forms the next group from ``row_last`` and fans out
through a 72-load buffer to every group register::

   5   99.3   99.3 ^ u_dispatch.row_last/QN (SDFHx1_ASAP7_75t_L)
   72  52.4  491.9 v place7230/Y (BUFx10_ASAP7_75t_L)
   25  63.4  653.7 v _145151_/Y (XNOR2x2_ASAP7_75t_SL)
   1   21.4  930.3 v _145227_/Y (AO21x1_ASAP7_75t_SL)
       -30.0         uncertainty
       -23.4         setup time
        16.3         slack (MET)

These paths meet at placement, but with little margin for the clock tree and
the routed wires. The dispatcher group select and the packer take-to-crossbar
path are the first that the RTL should shorten.

Supply connections
------------------

The first run of the CI check on a placed three-lane database found 22 supply
pins open, on the 11 buffers that ``repair_design`` added after stitching. The placement
repair hook now ends with ``global_connect``; the run above has none open.

What was not checked
--------------------

Clocks are ideal. The clock tree, hold repair, routing and extraction have
not been run. The clock tree hooks (``flow/rfmt_cts_pre.tcl`` and
``flow/rfmt_cts_post.tcl``) have only been exercised on the placed database
without a tree, where every memory clock pin went back to its root net.
