Run release-06: release 1.5
===========================

On commit 15aeb20 (local tag ``v1.5``), with the build of runs flow-22 and
signoff-10 in place::

   signoff run signoff/rfmt.toml --release -j 12 --out build/signoff/release6

It ended in **SIGNOFF PASS** in 1,087 s: 30 checks pass, and frozen, antenna,
levels and faults are not applicable. ``record`` compared the 18 recorded
figures of run signoff-10 and found them equal::

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  bench        16 of 16 items passed, 146 s
   PASS  slack        39 of 39 items passed, 267 s
   PASS  gatesim      24 of 24 items passed, 857 s
   PASS  drc          3 of 3 items passed, 924 s
   PASS  mutants      2 of 2 items passed, 949 s
   PASS  ir           2 of 2 items passed, 1070 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rfmt: 30 passed; not applicable: frozen, antenna, levels, faults

Setup at func SS is +24.3 ps, hold at func FF +8.4 ps, power 98.56 mW and
mutants 96.7% of 30, as in run signoff-10. The worst paths of each mode are
listed in run signoff-10.

CI rehearsal
------------

``.ci/run`` on a clean clone of commit 15aeb20 with an empty ``HOME``, after
the release run and beside the clean rebuild below::

   === flow: pass (799 s)
   === signoff-function: pass (237 s)
   === regs-units: pass (47 s)
   === signoff-early: pass (112 s)
   failed steps: none
   ci: 9 passed, 0 failed

It took 912 s in all.

Clean rebuild
-------------

``make signoff FLOW_CORES=12 SIGNOFF_ARGS="-j 8"`` ran as one call on a clean
clone of commit 15aeb20 (empty build folder) and ended with status 0 in
7,545 s: the flow from synthesis to the final database, the views, ``signoff
run signoff/rfmt.toml`` (SIGNOFF PASS, 29 checks, ``record`` 18 of 18 equal
to run signoff-10; ``lock`` is not applicable there, since the clone has no
lock to compare) and the project's seven scripts, which all pass.

The stage databases through ``4_cts`` have the digests of run flow-22. The
global-route and routed databases differ, because they keep the threaded
pin-access analysis, whose grouping does not repeat; detailed routing took
the same path (40,194, 6,965, 5,808, 297, 42, 15, 6, 1, 1, 0), and the final
database and GDS, from which ``make final`` removes that analysis, are
equal. ``make manifest`` in the clone and ``make compare-manifests`` against
``release/manifest.rst``::

   compare_manifests: PASS, 16 of 16 items have the same size and SHA-256
