Run flow-20: the final database without stored pin access
=========================================================

Runs flow-18 and flow-19 gave the same DEF, netlist and GDS, but their
routed databases differed in 249 bytes. The difference lay in the stored
pin-access analysis: the global-route stage runs the router's pin-access
analysis on 14 threads, and the order in which it groups a master's access
points by pattern is not the same from one build to the next. Since commit
a935c95, ``make final`` destroys every access point of the final database
after the flow's last stage (``flow/rfmt_odb_access.py``), in the order of
their identifiers, and checks that none is left on an instance pin or a
block pin. The points serve only the router, and the ECO reads
``6_1_fill.odb``, which keeps them.

``make check-odb-access-bad`` (also in CI) builds two small databases with
the same 14 access points created and grouped in opposite orders. They
differ before the step and are equal after it, and the step stops on a
database cut short and leaves it as it was.

On the earlier builds
---------------------

The step was first run on the three routed databases that existed: ``make
final`` at commit a935c95 in the clone of run flow-19 and in that of the
second build of release-01, and ``flow/rfmt_odb_access.py`` on a copy of run
flow-18's database. SHA-256 of ``6_final.odb``:

================================  ===========  ================  ==========================
Build                             before       after             access points removed
================================  ===========  ================  ==========================
flow-18 (clone of 48245b7)        39b12425...  cfb01a55...       14,450 (10,654 and 3,796)
second build of release-01        39b12425...  cfb01a55...       14,450
flow-19 (clone of 3ac66f6)        979d5735...  cfb01a55...       14,450
================================  ===========  ================  ==========================

The database shrinks from 172,985,578 to 168,263,674 bytes. The step is
idempotent: run again on its own output it removes nothing and writes the
same bytes. ``make -j3 views`` in both clones then rebuilt all 9 committed
views unchanged, and ``make compare-manifests`` of the two clones' manifests
gives::

   compare_manifests: PASS, 16 of 16 items have the same size and SHA-256

``signoff run signoff/rfmt.toml --only layout -j 10`` on the cleared
database of flow-19's clone passed placement, macros, grid, routing (the
router's own checker on the stripped and reloaded nets), power and IR with
every figure equal to run signoff-06, in 1,298 s.

The clean build
---------------

``make route FLOW_CORES=14`` on a clean clone of commit aa5b386, 8,812 s
(global placement took 2,049 s against 1,681 s in run flow-19, while the
layout check above ran beside it). The clone was then fast-forwarded to
commit 8d649ad, whose changes since aa5b386 touch no input of the stages
through routing (the final step above, the project's checks, CI, the unit
benches, documents and the pending list). ``make signoff FLOW_CORES=14
SIGNOFF_ARGS=--record`` then ran the finishing stage with the new step, the
views, the whole sign-off (run signoff-07) and the project's scripts in
4,182 s. Peak memory was 15.7 GB, in detailed routing.

Every stage database through ``5_route.odb`` has the same digest as in run
flow-19 (the flow's stage table: ``5_1_grt`` 1d9ab9b0, ``5_2_route``
77e59148, ``5_3_fillcell`` 510a99eb), and detailed routing took the same
path to 0 violations (38,419, 6,915, 5,444, 354, 30, 1, 1, 0). This build's
pin-access grouping thus matched flow-19's and not flow-18's, which the step
makes irrelevant. The final database has SHA-256 cfb01a55..., the same as
the three cleared databases above, and the GDS 4f559fbc..., the same as runs
flow-18 and flow-19.

``make manifest MANIFEST_RUN=flow-20`` at commit 8d649ad wrote
``release/manifest.rst``. ``make compare-manifests`` against the manifests of
the two earlier clones after the step::

   compare_manifests: PASS, 16 of 16 items have the same size and SHA-256   (flow-19's clone)
   compare_manifests: PASS, 16 of 16 items have the same size and SHA-256   (second build of release-01)

Not checked: a build at a thread count other than 14, and a build on
another machine.

Reproduce::

   make signoff FLOW_CORES=14 SIGNOFF_ARGS=--record
   make manifest MANIFEST_RUN=flow-20 MANIFEST_OUT=build/manifest.rst
   make compare-manifests MANIFEST_SECOND=build/manifest.rst
