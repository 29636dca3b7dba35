Release run 02: release 1.1 on commit 4a1e71c
=============================================

``signoff run signoff/rfmt.toml --release`` in the clone of run flow-19, at
commit 4a1e71c (clean working tree), with the locked limits beside the clone.
The sequence from the clean checkout was:

1. ``make final FLOW_CORES=14`` on a clean clone of commit 3ac66f6 (run
   flow-19, 2 h 23 min).
2. The clone fast-forwarded to commit 4a1e71c (views recommitted with sorted
   derate lines, and the integration notes; no flow input changed), then
   ``make -j6 views``: all 9 committed views equal the rebuilt ones.
3. ``make signoff FLOW_CORES=14 SIGNOFF_ARGS=--record`` (run signoff-06,
   2,247 s, SIGNOFF PASS); ``runs/signoff.csv`` was written unchanged.
4. ``make manifest MANIFEST_RUN=flow-19`` (``release/manifest.rst``).
5. The release run, 1,422 s. Verdict::

      SIGNOFF PASS rfmt: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1 is commit 4a1e71c. ``release/manifest.rst`` lists the hand-off
files of this build with their SHA-256 at that commit.

Repeat of the sums
------------------

See run flow-19: against the second clean build of release-01 (clone of
d259bf9, its GDS dates cleared and views rebuilt with the steps of commit
3ac66f6), 15 of the 16 files have the same size and SHA-256. The routed
database differs in 249 bytes of its stored pin-access grouping; the layout
does not.

``make compare-manifests`` is seen to fail on real input: the manifest of
release 1.0 (commit 70a67cd) against the second build's gives
``FAIL, 6 of 16 items differ`` (the dated GDS, the three dated SPEF files and
the two mode SDC files with unsorted derate lines). On an edited digest it
fails with ``1 of 16 items differ``, and on a manifest cut short it fails
because the tables are incomplete. ``make check-gds-dates-bad`` passes: two
writes of one sample layout two seconds apart differ before the date step
and are equal after it, and the step stops on a file cut short and on one
with bytes after ENDLIB.

``report.json`` gives ``release`` true. Every check that applies passed: lock
2 of 2, rebuilt 9 of 9, record 18 of 18 (the figures against
``runs/signoff.csv``), and the rest as in run signoff-06.
