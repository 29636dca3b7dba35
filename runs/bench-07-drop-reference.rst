Run bench-07: ERROR.DROP armed early after hresetn
==================================================

A one-line fault in the register file passed every test of CI at commit
f78313d. In ``rtl/rfmt_regs.sv`` the condition that arms ``ERROR.DROP``
after ``hresetn``, ``if (snap_captured_q)``, was inverted to
``if (!(snap_captured_q))``. This run records why no test saw it, the test
added for it, and the bench on the RTL and on a copy with the fault. The RTL
is not changed.

What the fault does
-------------------

``snap_armed_q`` is cleared by ``hresetn``. The RTL sets it in the cycle
after the first snapshot taken after the release, so that snapshot only loads
the reference ``prev_dropped_q``, as the interface says ("Register map": the
first snapshot after ``hresetn`` only sets the reference). With the fault it is
set in the first ``hclk`` cycle after the release, so the first snapshot taken
is compared with the cleared holding register and sets ``DROP`` whenever
``DROPPED`` is not 0. After the first snapshot both designs hold
``snap_armed_q`` at 1, so this is the only difference: a reset of the bus
alone, with drops counted before it, raises ``DROP`` with no new drop.

No check of the bench of f78313d read ``ERROR.DROP`` after an ``hresetn``
once the first snapshot had arrived while ``DROPPED`` was not 0 and no drop
was recent enough to leave ``DROP`` open. In ``ahb_reset`` (seed 3) the first
``ERROR`` read comes before the first snapshot and the second one accepts
either value.

Test
----

``drop_reference`` (``tb/rfmt_tb.sv``, played at the end of the
``malformed`` run and alone with ``+test=drop_reference``): eight ``hresetn``
pulses with the core running, four at the minimum length and four of 8 to 60
``hclk`` cycles, while ``DROPPED`` is not 0 and the last drop is at least
600 core cycles plus twice the snapshot bound old. ``DROP`` is cleared before
each pulse; from the snapshot bound and slack after the release, four
``ERROR`` reads 20 to 120 ns apart must equal the value before the pulse,
``DROPPED`` must keep its count, and a one-beat drop after that must set
``DROP``.

The fault is kept as ``tests/faults/drop_reference.patch`` and named in
``[[fault]]`` of ``signoff/rfmt.toml``, so the sign-off's ``faults`` check
applies it to a copy of the project and requires ``run/test=malformed`` to
go from pass to fail. CI runs that check.

Results
-------

Verilator 5.046 at ``core_clk`` 1.0 ns, ``hclk`` 2.5 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench of f78313d
     - Bench with ``drop_reference``
   * - ``+test=malformed``, fault, seeds 1 to 10
     - pass
     - fails with every seed, stopped at 10 BENCH FAIL lines; the first at
       about 8,185 ns in trial 0 (``ERROR`` read 0x21 after an ``hresetn``
       of 7 ``hclk`` cycles with ``DROPPED`` 37, expected 0x20)
   * - ``+test=malformed``, RTL, seeds 1 to 10
     - pass
     - pass, 0.30 to 0.34 s CPU (0.15 s before the test)
   * - ``+test=drop_reference`` alone, seeds 1 to 5
     -
     - pass on the RTL; 10 BENCH FAIL lines on the fault
   * - the 12 runs of ``design.json`` on the fault
     - all pass
     - ``malformed`` fails, the other 11 pass
   * - the 12 runs of ``design.json`` on the RTL
     - all pass
     - all pass, 7.0 s CPU in all

Sign-off on this bench, without the layout (``signoff run signoff/rfmt.toml
--only lock,design,bench,coverage,mutants``): lock, design, bench (16 of 16),
coverage and mutants pass, survivors 29 (reset synchronizer) and 103 (parser
band bit), as before. ``--only faults``: ``faults`` 1 of 1 items passed,
112 s.

CI rehearsal of ``.ci/run`` on a clean clone of commit 663eff1 with an empty
``HOME``: 10 of 10 steps passed in 975 s (flow 858 s, signoff-function 281 s,
signoff-faults 106 s), beside the synthesis and placement of run signoff-11.
The whole sign-off of that commit, with ``gatesim`` of every run on both
netlists, is run signoff-11.
