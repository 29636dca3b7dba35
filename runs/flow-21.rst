Run flow-21: a new implementation of the mended sources
=======================================================

The four mends of run bench-05 change the register file and the writer and add
four registers (``cfg_fresh_q``, ``snap_fresh_q``, ``drop_lost_q`` and bit 133
of both snapshot registers), so they are laid out as a new implementation of
the sources, not as an ECO on the routed database of release 1.3. The sources
now also hold the NaN change of release 1.3 (``eco/nan.patch``, folded in at
commit 075ca50). The flow, its settings and the constraints are those of run
flow-20. The build cache of the earlier runs was not on this machine, so no
stage could be reused.

Commands, at commit 8717d81 for the stages through routing (later commits up
to e8b68bc touch no input of the flow)::

   make route FLOW_CORES=14     # 4,502 s
   make final FLOW_CORES=14     # 314 s
   make -j3 views               # 239 s

Stages
------

========================  ==========  ==============  =======================
Stage                     Time (s)    Peak (MB)       Note
========================  ==========  ==============  =======================
synthesis                 384         2,663           83,560 cells
floorplan                 70          966
global placement          1,013       1,704
resize, detailed place    202         1,289           setup +69.1 ps, design area 17,611 um2 (48%)
clock tree                362         1,949           4,446 hold buffers; setup +1.1 ps, hold +13.1 ps at the flow's margin
global route              669         3,038           0 overflow, 725,482 um
detailed route            1,733       16,164          0 violations
fill, report, GDS         290         3,391
========================  ==========  ==============  =======================

Detailed routing took the path 40,454, 6,618, 5,408, 372, 29, 0 violations
(run flow-20: 38,419, 6,915, 5,444, 354, 30, 1, 1, 0). The whole ``make
route`` took 4,502 s, against 8,812 s in run flow-20, on the same thread
count; the cause of the difference was not examined. Synthesis gives 83,560
cells (83,627 in run signoff-05).

The abstract LEF written from the new database is identical to that of
release 1.3, so the outline, the pin positions and the pin order are
unchanged. The timing models and the mode and boundary SDC changed and are
recommitted under ``views/``. ``release/manifest.rst`` lists the 16 hand-off
files of this run (``make manifest MANIFEST_RUN=flow-21``).

A second build, ``make signoff`` as one call on a clean clone of commit
3aadfac, gave the same final database, GDS and every other hand-off file
(run release-05). The sign-off of this database is run signoff-09.
