Run flow-22: a new implementation with the writer's configuration stage
======================================================================

The mend of run bench-06 adds a register stage of 9 flops on CRLF and DELIM
in the writer (commit 80392b8). It is laid out as a new implementation of the
sources, as release 1.4 was, not as a functional ECO on the routed database of
release 1.4: the change adds registers and their scan, clock and hold
repair, and the earlier ECOs on this block needed their own routing fixes
(see the specification, "Engineering change orders"), while a whole run takes
under one and a half hours. The flow, its settings and the constraints are
those of run flow-21. Only the thread count differs, 12 in place of 14, so
that the bench work could run beside it.

Commands, at commit 80392b8 for the stages through routing (later commits up
to 572104f touch no input of the flow)::

   make route FLOW_CORES=12     # 5,036 s
   make final FLOW_CORES=12     # 375 s
   make -j3 views               # 259 s

Stages
------

========================  ==========  ==============  =======================
Stage                     Time (s)    Peak (MB)       Note
========================  ==========  ==============  =======================
synthesis                 415         2,613           83,212 cells
floorplan                 31          966
global placement          1,177       1,724
resize, detailed place    248         1,204           setup +8.2 ps after repair, design area 17,575 um2 (48%)
clock tree                355         1,868           4,446 hold buffers; setup +5.6 ps, hold +14.0 ps at the flow's margin
global route              747         3,135           0 overflow, 732,354 um; 2 buffers for setup, 364 for hold
detailed route            1,929       15,693          0 violations
fill, report, GDS         375         3,339
========================  ==========  ==============  =======================

Detailed routing took the path 40,194, 6,965, 5,808, 297, 42, 15, 6, 1, 1,
0 violations (run flow-21: 40,454, 6,618, 5,408, 372, 29, 0). Synthesis gives
83,212 cells, 348 fewer than run flow-21 with 9 more flops, which is the
spread of the mapping rather than an effect of the change.

The flow's own vectorless drop analysis at SS reads 6.38% on VDD and 5.71%
on VSS (run flow-21: 5.72% and 5.69%). Sign-off's drop on the workload is
2.01% and 1.90% (run signoff-10).

The abstract LEF written from the new database is identical to that of
release 1.4, so the outline, the pin positions and the pin order are
unchanged. The timing models and the mode and boundary SDC changed and are
recommitted under ``views/``. ``release/manifest.rst`` lists the 16 hand-off
files of this run (``make manifest MANIFEST_RUN=flow-22``).

The sign-off of this database is run signoff-10.
