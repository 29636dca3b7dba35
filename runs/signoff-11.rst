Run signoff-11: make signoff on a clean clone of commit 663eff1
===============================================================

``make signoff FLOW_CORES=12 SIGNOFF_ARGS="-j 12"`` ran as one call on a
clean clone of commit 663eff1, the sources of release 1.5 with the bench test
``drop_reference`` and the planted fault of run bench-07. The RTL, the
constraints and the flow are those of release 1.5 (commit 15aeb20), so the
flow rebuilt the layout of run flow-22 from synthesis. The call ended with
status 0 after 7,408 s.

``signoff run signoff/rfmt.toml`` ended in **SIGNOFF PASS**: 30 checks pass,
and lock, frozen, antenna and levels are not applicable. ``lock`` is not
applicable in the clone only because the locked limits are not beside it; in
the working checkout the lock check passes (run bench-07). The ``faults``
check applies here for the first time, with the one planted fault of
``tests/faults``. The project's seven scripts then passed on the same
database.

::

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  bench        16 of 16 items passed, 143 s
   PASS  gatesim      24 of 24 items passed, 820 s
   PASS  rtl          6 of 6 items passed, 973 s
   PASS  ir           2 of 2 items passed, 995 s
   PASS  mutants      2 of 2 items passed, 1057 s
           note: survivor 29 (all): rtl/rfmt_reset_sync.sv:15: u_core_reset_sync.stage1_q is never reset
           note: survivor 103 (control): rtl/rfmt_writer_parse.sv:178: u_writer.u_parse.band[1] inverted ...
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 68 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rfmt: 30 passed; not applicable: lock, frozen, antenna, levels

The figures equal those of run signoff-10: setup +24.3 ps and hold +8.4 ps,
98.564 mW, drop 2.01%, clock-pin slew 36.9 ps, 83,203 synthesized and
87,343 placed cells, ``row_cycles`` 5.998. Mutants caught 29 of 30 and 19 of
20 control mutants, the same two survivors. Coverage reads 99.8% of lines
(1,999 of 2,003) and 99.3% of branches (754 of 759). ``gatesim`` ran every
bench run, ``malformed`` with ``drop_reference`` among them, on the
synthesized and the final netlist.

``make manifest`` on the clone and ``make compare-manifests`` against
``release/manifest.rst`` (run flow-22): 16 of 16 hand-off files, the final
database and the GDS among them, have the same size and SHA-256. The
hand-off of release 1.5 is therefore unchanged by this commit.
