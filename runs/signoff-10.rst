Run signoff-10: the whole sign-off of run flow-22
=================================================

``make signoff SIGNOFF_ARGS="--record -j 12" FLOW_CORES=12`` ran as one call
on the build of run flow-22 at commit 572104f (the mended writer, the bench of
commit f866c49 and the views of run flow-22), with the specification's ECO
paragraph and the integration notes edited in the working tree. ``make
final`` found the routed stages up to date and wrote the final stages again,
``make views`` rebuilt the views, and ``signoff run signoff/rfmt.toml
--record`` ended in **SIGNOFF PASS** after 974 s: 29 checks pass, and frozen,
antenna, levels, faults and record are not applicable (record wrote the 16
figures of ``rfmt`` to ``runs/signoff.csv``). The project's seven scripts
then passed on the same database. The whole call took 1,959 s and ended with
status 0.

::

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  bench        16 of 16 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  slack        39 of 39 items passed, 243 s
   PASS  gatesim      24 of 24 items passed, 718 s
   PASS  rtl          6 of 6 items passed, 886 s
   PASS  mutants      2 of 2 items passed, 955 s
           note: survivor 29 (all): rtl/rfmt_reset_sync.sv:15: u_core_reset_sync.stage1_q is never reset
           note: survivor 103 (control): rtl/rfmt_writer_parse.sv:178: u_writer.u_parse.band[1] inverted ...
   PASS  ir           2 of 2 items passed, 974 s
   SIGNOFF PASS rfmt: 29 passed; not applicable: frozen, antenna, levels, faults, record

Mutants caught 96.7% of 30 (29) and 95% of 20 control mutants, the same two
survivors as in run signoff-09 (see ``tb/README.rst``, Surviving mutants).
Coverage reads 99.8% of lines and 99.3% of branches.

Figures
-------

=================================  ==================  ==================
Figure                             Release 1.4         Release 1.5
                                   (signoff-09)        (signoff-10)
=================================  ==================  ==================
setup, func SS                     +47.3 ps            +24.3 ps
setup, func TT / FF                +220.6 / +278.0     +172.5 / +242.9
hold, func SS / TT / FF            +36.2 / +21.5 /     +28.7 / +21.9 /
                                   +7.6 ps             +8.4 ps
setup, shift SS                    +840.2 ps           +833.7 ps
worst slew, func SS / TT / FF      0.268 / 0.224 /     0.249 / 0.243 /
                                   0.233 ns            0.254 ns
clock-pin slew at TT               30.3 ps             36.9 ps
core_clk insertion / skew at SS    302.7 / 53.3 ps     310.2 / 60.9 ps
(check-clock-tree)
core_clk insertion / skew at FF    212.2 / 42.7 ps     219.1 / 48.2 ps
hclk insertion / skew at SS / FF   163.4 / 27.4,       160.2 / 29.7,
                                   104.8 / 19.5 ps     103.0 / 21.2 ps
placed cells                       87,363              87,343
synthesized cells                  83,551              83,203
scan flops                         15,197              15,206
cell area                          13,218.0 um2        13,203.6 um2
wire length                        560,599 um          568,039 um
power on the workload              98.482 mW           98.564 mW
static drop, VDD / VSS             2.02% / 1.90%       2.01% / 1.90%
=================================  ==================  ==================

Worst paths (from the ``slack`` check):

====================  ==========  ============================================================================
Check                 Slack       Path
====================  ==========  ============================================================================
setup, func SS        +24.3 ps    ``g_lane[0].u_num_lane.u_date.century_guess_s1[2]`` to ``century_day4_s2[9]``
hold, func SS         +28.7 ps    ``scan_in[14]`` to ``u_packer.u_out.g_skid[1].data[249]/SI``
setup, func TT        +172.5 ps   ``csv_tready`` to the output clock gate's enable
hold, func FF         +8.4 ps     ``u_writer.bank_waddr[6]`` to ``u_bank_b0.u_macro/addr_in[6]``
setup, shift SS       +833.7 ps   ``u_regs.cfg_hold_q[5]`` to ``cfg_delim[5]``
====================  ==========  ============================================================================

The worst setup path is the date lane's century stage, as in run signoff-09,
now in lane 0. The setup margin at SS is 23 ps lower than that of run flow-21,
which this run does not trace to the change: none of the worst paths above
passes through the writer's new stage, and the placement differs from the
start (setup +8.2 ps after placement repair, against +71.9 ps in run
flow-21).

The project's scripts
---------------------

Run one after another after the sign-off, on the same database:

=====================  ===============================================================================
Script                 Result
=====================  ===============================================================================
``check-xprop``        XCHECK PASS (no control output unknown after reset)
``flow-check``         check_floorplan: PASS (0 misses)
``check-scan``         PASS, 16 chains, 15,206 scan flops, 202 s (chains in the integration notes)
``check-clock-tree``   PASS at slow and fast (0 misses)
``check-gds-layers``   4,503,767 shapes on M1 to M7, none above
``check-shares``       M6 15.6%, M7 13.6%, SLVT 6.7% (5,815 of 87,343 cells)
``check-views``        check_views: PASS at SS, TT and FF
=====================  ===============================================================================

Not run here: a second clean build of the commit.
