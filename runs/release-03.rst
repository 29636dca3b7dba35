Release run 03: release 1.2 on commit 8d649ad
=============================================

``signoff run signoff/rfmt.toml --release`` in the clone of run flow-20, at
commit 8d649ad (clean working tree), with the locked limits beside the clone.
The sequence from the clean checkout was:

1. ``make route FLOW_CORES=14`` on a clean clone of commit aa5b386 (run
   flow-20, 8,812 s).
2. The clone fast-forwarded to commit 8d649ad, which changes no input of the
   stages through routing.
3. ``make signoff FLOW_CORES=14 SIGNOFF_ARGS=--record`` (run signoff-07,
   4,182 s, SIGNOFF PASS): the finishing stage with the GDS date and
   pin-access steps, the views, the sign-off run and the project's scripts.
   ``runs/signoff.csv`` was written unchanged.
4. ``make manifest MANIFEST_RUN=flow-20`` (``release/manifest.rst``).
5. The release run, 1,762 s. Verdict::

      SIGNOFF PASS rfmt: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.2 is commit 8d649ad. ``release/manifest.rst`` lists the hand-off
files of this build with their SHA-256 at that commit. All 16 have the same
size and SHA-256 as in the clones of run flow-19 and of the second build of
release-01 after the pin-access step (see run flow-20).

``report.json`` gives ``release`` true. Every check that applies passed: lock
2 of 2, rebuilt 9 of 9, record 18 of 18 (the figures against
``runs/signoff.csv``), and the rest as in run signoff-07.
