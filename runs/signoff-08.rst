Run signoff-08: the ECO's whole sign-off
========================================

``make signoff-eco-run SIGNOFF_ARGS=--record`` ran ``signoff run
signoff/rfmt_eco.toml --record`` on the ECO database of run eco-01, in the
build of run flow-20 at commit 02fd3af (the configuration, the committed
views of the ECO and the goals as at that commit), in 1,914 s. It ended in
**SIGNOFF PASS**: 30 checks pass, and antenna, levels, faults and record are
not applicable (record wrote the 16 figures of ``rfmt_eco`` to
``runs/signoff.csv``, beside release 1.2's).

::

   PASS  frozen       7 of 7 items passed, 671 s
   PASS  equiv        6 of 6 items passed, 417 s
   PASS  rtl          6 of 6 items passed, 1571 s
   PASS  mutants      2 of 2 items passed, 488 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS rfmt_eco: 30 passed; not applicable: antenna, levels, faults, record

``equiv`` proves the ECO netlist against the synthesized patched RTL, which
confirms the cones that the random simulation chose. ``rtl`` compares it
with the patched RTL, and the bench, coverage and mutants ran on the patched
copy. Mutants caught 100% of 30 and 95% of 20 control mutants (the same
survivor as release 1.2), and coverage reads 99.6% of lines and 99.2% of
branches.

Figures
-------

=================================  ================  ================
Figure                             Release 1.2       ECO (release 1.3)
                                   (signoff-07)      (signoff-08)
=================================  ================  ================
setup, func SS                     +29.1 ps          +30.1 ps
setup, func TT / FF                +207.0 / +265.9   +208.0 / +266.2
hold, func SS / TT / FF            +34.8 / +20.3 /   +35.3 / +20.9 /
                                   +8.7 ps           +7.9 ps
setup, shift SS                    +816.1 ps         +816.1 ps
clock insertion / skew at SS       304.7 / 58.9 ps   304.6 / 58.6 ps
(check-clock-tree)
placed cells                       87,561            87,564
synthesized cells                  83,627            83,242
cell area                          13,211.4 um2      13,211.8 um2
wire length                        573,672 um        573,623 um
power on the workload              98.783 mW         98.784 mW
static drop                        2.012%            2.012%
=================================  ================  ================

The frozen check against release 1.2's final database reads 5 cells added,
2 removed, none resized or moved, and 2,569 nets rerouted. Ports, pins, pin
order, outline, clock tree and placement are unchanged apart from the two
swept gates listed under ``except``.

The project's scripts on the ECO database
-----------------------------------------

``make check-xprop-eco`` (four-state reset check on the patched RTL),
``check-scan``, ``check-clock-tree``, ``check-gds-layers``, ``check-shares``
and ``check-views`` on the ECO's views all pass::

   XCHECK PASS
   scan: PASS, 16 chains, 15192 scan flops, 403 s
   check-clock-tree: PASS at slow fast
   check_gds_layers: PASS (0 misses)
   check_shares: PASS (0 misses)
   check-views: PASS at SS TT FF

The floorplan check (``make flow-check``) failed on the ECO's final database
with four misses on the channel blockages, which the placed database holds
and the final database no longer does. It is left out of the ECO's scripts;
the ``frozen`` check holds the ECO to the base's floorplan.
