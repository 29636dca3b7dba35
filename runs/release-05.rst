Run release-05: release 1.4
===========================

On commit 3aadfac (local tag ``v1.4``), with the build of runs flow-21 and
signoff-09 in place::

   signoff run signoff/rfmt.toml --release -j 6 --out build/signoff/release

It ended in **SIGNOFF PASS** in 1,882 s: 30 checks pass, and frozen, antenna,
levels and faults are not applicable. ``record`` compared the 18 recorded
figures of run signoff-09 and found them equal::

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  slack        39 of 39 items passed, 455 s
   PASS  gatesim      24 of 24 items passed, 1483 s
   PASS  drc          3 of 3 items passed, 1781 s
   PASS  mutants      2 of 2 items passed, 1865 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rfmt: 30 passed; not applicable: frozen, antenna, levels, faults

Setup at func SS is +47.3 ps, hold at func FF +7.6 ps, power 98.48 mW and
mutants 96.7% of 30, as in run signoff-09. The worst paths of each mode are
listed in run signoff-09.

CI rehearsal
------------

``.ci/run`` on a clean clone of commit 3aadfac, with an environment holding
only ``PATH``, ``TERM``, ``PYTHON_EXE`` and an empty ``HOME``, beside the
release run::

   === flow: pass (862 s)
   === signoff-function: pass (278 s)
   === regs-units: pass (55 s)
   === signoff-early: pass (98 s)
   failed steps: none
   ci: 9 passed, 0 failed

It took 965 s in all. The ECO steps of release 1.3 are no longer in CI.

Clean rebuild
-------------

``make signoff FLOW_CORES=14 SIGNOFF_ARGS="-j 12"`` ran as one call on a
clean clone of commit 3aadfac (empty build folder) and ended with status 0 in
7,415 s: the flow from synthesis to the final database, the views, ``signoff
run signoff/rfmt.toml`` (SIGNOFF PASS, 29 checks, ``record`` 18 of 18 equal
to run signoff-09; ``lock`` is not applicable there, since the clone has no
lock to compare) and the project's seven scripts, which all pass.

Every stage database through ``4_1_cts`` has the digest of run flow-21. The
global-route and routed databases differ (``5_1_grt`` cd374e42 against
a469203a), because they keep the threaded pin-access analysis, whose grouping
does not repeat; detailed routing took the same path (40,454, 6,618, ...), and
the final database, from which ``make final`` removes that analysis, is equal.
``make manifest`` in the clone and ``make compare-manifests`` against
``release/manifest.rst``::

   compare_manifests: PASS, 16 of 16 items have the same size and SHA-256
