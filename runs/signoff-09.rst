Run signoff-09: the whole sign-off of run flow-21
=================================================

``make signoff-run SIGNOFF_ARGS="--record -j 12"`` ran ``signoff run
signoff/rfmt.toml --record`` on the final database of run flow-21 at commit
e8b68bc (the mended sources, the bench of commit f6021f5 and the views of run
flow-21), in 1,099 s. It ended in **SIGNOFF PASS**: 29 checks pass, and
frozen, antenna, levels, faults and record are not applicable (record wrote
the 16 figures of ``rfmt`` to ``runs/signoff.csv``). The project's scripts
ran beside it on the same database, and all pass.

::

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  bench        16 of 16 items passed, 224 s
   PASS  slack        39 of 39 items passed, 336 s
   PASS  gatesim      24 of 24 items passed, 807 s
   PASS  rtl          6 of 6 items passed, 919 s
   PASS  mutants      2 of 2 items passed, 986 s
           note: survivor 29 (all): rtl/rfmt_reset_sync.sv:15: u_core_reset_sync.stage1_q is never reset
           note: survivor 103 (control): rtl/rfmt_writer_parse.sv:178: u_writer.u_parse.band[1] inverted ...
   PASS  ir           2 of 2 items passed, 1080 s
   SIGNOFF PASS rfmt: 29 passed; not applicable: frozen, antenna, levels, faults, record

Mutants caught 96.7% of 30 (29) and 95% of 20 control mutants. Survivor 103
is the parser's equivalent mutant of every earlier run. Survivor 29 leaves the
reset synchronizer's first stage set through a reset, so the units leave
reset one edge early. Before the mends the bench caught it because
``col_tready`` could rise at the eighth edge after a release, with a
configuration request left from before the reset. Now ``col_tready`` waits for
a configuration loaded after the release, and the one-edge difference shows
at no port within the interface's bounds. A bench check of the reset tree
inside the design caught it, but the sign-off's ``design`` check refuses a
bench that reaches inside the design, so that check is not kept (see
``tb/README.rst``, Surviving mutants). Coverage reads 99.8% of lines and
99.3% of branches.

Figures
-------

=================================  ==================  ==================
Figure                             Release 1.3         Release 1.4
                                   (signoff-08)        (signoff-09)
=================================  ==================  ==================
setup, func SS                     +30.1 ps            +47.3 ps
setup, func TT / FF                +208.0 / +266.2     +220.6 / +278.0
hold, func SS / TT / FF            +35.3 / +20.9 /     +36.2 / +21.5 /
                                   +7.9 ps             +7.6 ps
setup, shift SS                    +816.1 ps           +840.2 ps
worst slew, func SS / TT / FF      not listed          0.268 / 0.224 /
                                                       0.233 ns
clock-pin slew at TT               not listed          30.3 ps
core_clk insertion / skew at SS    304.6 / 58.6 ps     302.7 / 53.3 ps
(check-clock-tree)
core_clk insertion / skew at FF    not listed          212.2 / 42.7 ps
hclk insertion / skew at SS / FF   not listed          163.4 / 27.4,
                                                       104.8 / 19.5 ps
placed cells                       87,564              87,363
synthesized cells                  83,242              83,551
scan flops                         15,192              15,197
cell area                          13,211.8 um2        13,218.0 um2
wire length                        573,623 um          560,599 um
power on the workload              98.784 mW           98.482 mW
static drop, VDD / VSS             2.012%              2.02% / 1.90%
=================================  ==================  ==================

Worst paths (from the ``slack`` check):

====================  ==========  ============================================================================
Check                 Slack       Path
====================  ==========  ============================================================================
setup, func SS        +47.3 ps    ``g_lane[1].u_num_lane.u_date.century_guess_s1[1]`` to ``century_day4_s2[9]``
hold, func SS         +36.2 ps    ``g_lane[1].u_num_lane.digits_s9[21]`` to ``u_regs.u_core.dropped_q[29]/SI``
setup, func FF        +278.0 ps   ``csv_tready`` to the output clock gate's enable
hold, func FF         +7.6 ps     ``u_writer.bank_waddr[17]`` to ``u_bank_b2.u_macro/addr_in[1]``
setup, shift SS       +840.2 ps   ``u_regs.cfg_hold_q[9]`` to ``cfg_crlf``
====================  ==========  ============================================================================

The project's scripts
---------------------

Run one after another beside the sign-off, on the same database:

=====================  ======  =====================================================================
Script                 Time    Result
=====================  ======  =====================================================================
``check-xprop``        2 s     XCHECK PASS (no control output unknown after reset)
``flow-check``         3 s     check_floorplan: PASS (0 misses)
``check-scan``         255 s   PASS, 16 chains, 15,197 scan flops (chains in the integration notes)
``check-clock-tree``   156 s   PASS at slow and fast (0 misses)
``check-gds-layers``   4 s     4,498,540 shapes on M1 to M7, none above
``check-shares``       3 s     M6 15.6%, M7 13.6%, SLVT 7.1% (6,194 of 87,363 cells)
``check-views``        4 s     check_views: PASS at SS, TT and FF
=====================  ======  =====================================================================

Not run here: a second clean build of the commit, and ``make signoff`` as one
call (the stages, the views, this run and the scripts ran as separate make
calls in the same build).
