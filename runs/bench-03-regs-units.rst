Bench run 03: register file unit benches and a partly sampled hresetn
=====================================================================

The register file's unit bench (``tb/unit/rfmt_regs_tb.sv``) had no make
target and no recorded run. ``make check-regs-unit`` now builds it with
Verilator (``--binary --timing``, one thread), since Icarus Verilog cannot
compile it (a named assignment pattern and an automatic variable inside an
``always`` block). A new bench, ``tb/unit/rfmt_regs_reset_tb.sv``
(``make check-regs-partial-reset``), shows the case of design review R17.

Partly sampled hresetn
----------------------

A zero-delay simulation samples one reset edge in every flop alike, so the
bench deposits the reset on a subset of the ``hclk`` flops 1 ps after the
edge while the others take their normal next value. The six groups are
``cfg_req_q``, ``cfg_load_q``, the two stages of the acknowledge
synchronizer, the holding register ``cfg_hold_q`` (which has no reset and
keeps its value) and the control and delimiter registers. Every one of the
64 subsets is swept:

* at every ``hclk`` edge from +4 to +16 after the old configuration's
  request, which spans the register writes, the new value's load and
  request, the core's capture and the next load;
* for an early assertion (the subset one edge before the rest, which then
  see ``hresetn`` low for its 7-edge minimum) and an early release (the
  subset leaves reset one edge before the rest);
* at 9 phases of ``core_clk``, 10 ps to 490 ps after the ``hclk`` edge in
  steps of 60 ps (phases 500 ps apart give the same cases).

After every ``core_clk`` edge the core's crlf, enable and delimiter must be
exactly the old, the new or the reset configuration. The reset configuration
and then a new write must reach the core whole within 64 core and 8 ``hclk``
cycles. The holding register must not change while the request, the core's
synchronizer or its acknowledge is high, and the request must rise at least
one cycle after the load.

Results (commit of this record, Verilator 5.046)::

   BENCH PASS
   check-regs-unit: PASS in 0 s
   BENCH PASS: 14976 cases (9 phases, 2 sweeps, 64 subsets, 117 reset edges over the phases), 1658182 core-edge checks, 71605 captures, 0 failures
   check-regs-partial-reset: PASS in 4 s

In 11,412 of the 14,976 cases the deposit changed a flop; in the others the
subset already held its reset value or its next value.

On a bad input
--------------

``make check-regs-partial-reset-bad`` runs the bench on a copy of
``rtl/rfmt_regs.sv`` whose holding-register load is not gated by
``hresetn``::

   FAIL at 6451252 ps, phase 10 ps, early assertion at edge +10, subset {ack1}: holding register changed from 0x37c to 0x12c while the transfer was busy (request 0, core request sync 00, core ack 1)
   BENCH FAIL: 2304 failures in 2304 of 14976 cases (mixed 0, torn 0, busy 2304, early request 0, late 0), 1620742 core-edge checks, 69733 captures

Without the gating the holding register reloads the reset value while the
core still holds its acknowledge, which breaks the handshake. No mixed value
reaches the core even then: a reload comes two ``hclk`` edges (5 ns) after a
request rises at the earliest, and the core captures within three core
cycles. At these clock rates the delayed request and the synchronizer keep
the data stable too, and the gating enforces the handshake rule on top of
them. The mixed-value, early-request and torn-capture checks were each seen
to fail on a mutant made only for that purpose (a request that rises with
its load, a delimiter captured one cycle late, and a capture from the
unsynchronized request); those mutants are not kept.

Not covered
-----------

A first synchronizer stage that resolves late (metastability), ``core_clk``
edges within 10 ps of an ``hclk`` edge, and ``hresetn`` pulses longer than
the minimum are not modelled. The snapshot crossing (counters from the core
to ``hclk``) is not swept, because its holding register loads under
``core_rst``, a ``core_clk`` register that every sending flop samples at the
same edge. The bench runs in CI and is not part of ``signoff``'s bench
check, which runs the top-level bench only.

Reproduce::

   make check-regs-unit check-regs-partial-reset check-regs-partial-reset-bad
