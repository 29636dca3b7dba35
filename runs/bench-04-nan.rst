Run bench-04: function checks of the NaN patch
==============================================

Release 1.2 prints an FP32 NaN with its sign bit set as ``-nan``. From
release 1.3 every NaN prints as ``nan``, whatever its sign and payload, and
every other value prints as before. The frozen files are unchanged. The change
is ``eco/nan.patch``, which ``make eco-src`` applies to a copy of ``rtl/``,
``tb/``, ``model/`` and ``tests/`` under ``build/eco/src``.

Cause and fix
-------------

The stage-1 classification of ``rfmt_num_lane`` passed the sign bit of a NaN
to ``negative_q``, and the formatter put a minus sign in front of the special
text. The patch clears ``negative_in`` when the exponent is all ones and the
mantissa is not zero, so only the next state of
``g_lane[*].u_num_lane.negative_q[1]`` changes. Infinities keep their sign.

The reference model, the C reference of the conversion check and the lane
vectors now give ``nan`` for every NaN. The new ``nan`` case holds 20 NaN
patterns of both signs (payloads 0x000001, 0x200000, 0x3FFFFF, 0x400000,
0x400001, 0x7FFFFF and four random ones) among infinities and their finite
neighbours, in 234 fields (119 negative) over every column position and both
numeric lanes. The top testbench plays it in the ``types`` run, after the
``types`` case, since a bench may have twelve runs at most; ``+test=nan``
also runs it alone. The vectors of
every case whose text holds a negative NaN were regenerated: ``types``,
``shapes``, ``nulls``, ``crlf``, ``malformed``, ``random``, ``reuse_r14`` and
``review_r3``.

Commands
--------

Every target runs from the repository root. The bench and the lane were built
with Verilator 5.046 on 4 threads, and the conversion check ran 4 workers.

.. code-block:: sh

   make eco-src
   make eco-model-test
   make eco-bench
   make eco-bench NAN_BENCH_RUNS=all
   make eco-bench-frozen-bad
   make eco-lane-bench
   make eco-conversions
   make eco-conversions-frozen-bad

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 RTL
     - Patched RTL
     - Time
   * - Model tests
     - 12 of 98 fail with the release 1.2 model
     - 98 passed
     - 15 s
   * - Bench, ``nan``
     - ``BENCH FAIL 5 failures``
     - ``BENCH PASS``, 4 batches, 83 words
     - 0.1 s, build 2 min
   * - Bench, ``types``
     - ``BENCH FAIL 3 failures``
     - ``BENCH PASS``, 6 batches, 1,383 words
     - 0.2 s
   * - Bench, ``types`` and ``nan`` in one run (as sign-off runs it)
     - ``BENCH FAIL``, 5 negative NaN mismatches
     - ``BENCH PASS``
     - 0.2 s
   * - Bench, all runs
     - not run
     - 13 of 13 pass (before the ``nan`` case joined the ``types`` run)
     - 7 s
   * - Lane unit bench (415 vectors)
     - ``BENCH FAIL 2 errors``
     - ``BENCH PASS 415 records``
     - 11 s with the build
   * - FP32 conversions, all 2^32 inputs
     - 4,095 mismatches in 4,112 inputs around 0xFF800000
     - 0 mismatches, 16,777,214 NaNs
     - 7,071 s wall

The full conversion run printed::

   Sweep    Ranges         Inputs        Checked Mismatches
   fp32          4  4,294,967,296  4,294,967,296          0
   eco-conversions: PASS, 4,294,967,296 FP32 inputs, 16,777,214 NaNs, 0 mismatches, 4 ranges, wall 7071 s

Each of the two upper ranges counted 8,388,607 NaNs. The log is
``build/eco/conversions/run.log``, with the worker logs in ``logs/`` and
``summary.txt`` beside it.

On the frozen RTL the patched bench fails at the first word of each batch
that holds a negative NaN::

   BENCH FAIL at 132.000 ns (core cycle 132): case nan batch 0 word 0: byte 0, ...
   expected b'nan,nan,nan,0\nnan,nan,nan,-1\nnan'
   got      b'-nan,nan,-nan,0\nnan,-nan,nan,-1\n'
   eco-bench-frozen-bad: test=nan: fails as it must, 4 negative NaN mismatches in 0.1 s

After the ``nan`` case joined the ``types`` run, the check runs that run::

   eco-bench-frozen-bad: test=types: fails as it must, 5 negative NaN mismatches in 0.1 s

The conversion harness on the frozen lane reports
``MISMATCH fp32 FP32 scale 0 value 0xff800001: expected "nan" got "-nan"``
for each negative NaN of its range.

Checks seen to fail
-------------------

* ``eco-src`` stops with ``FAIL, ... does not apply cleanly (exit status 1)``
  on a copy of the patch with one context line changed, and removes the copy.
* The patched model tests fail 12 of 98 with the release 1.2 model
  (``build/eco/model-test-frozen.log``).
* ``eco-bench`` fails both runs on the frozen RTL
  (``build/eco/frozen/pass-mode``).
* The lane unit bench with the new vectors fails on the frozen lane
  (``build/eco/lane-frozen/bench.log``).

Not checked
-----------

These runs were made by hand on the working tree that became commit
c68868a. The sign-off checks of the patched design (bench, coverage,
mutants, gate-level simulation, equiv and rtl) ran in run signoff-08. The
INT32, DATE and DECIMAL sweeps of the conversion check were not repeated,
because the patch changes FP32 only.
