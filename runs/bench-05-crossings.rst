Run bench-05: reset crossings, DROP across a core reset, ready after an unexpected col_tlast
=============================================================================================

Top-level simulation of release 1.3 (commit 54a5817, ``NUM_LANES`` = 2,
``core_clk`` 1.0 GHz, ``hclk`` 400 MHz) showed four faults on inputs that the
interface allows. This run records the causes, the mends of commit 8717d81,
and the four bench tests of commit 5c96551 on the RTL before and after.

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - A configuration written during a core reset is not used after the
       release, and ``CTRL`` = 0x0 written then does not hold
       ``col_tready`` low.
     - The core's acknowledge is held in reset, so the ``hclk`` side keeps
       its request and the holding register loaded before the reset. After
       the release the core takes that copy and sets ``cfg_valid``.
     - The core acknowledges the first request after its reset and
       discards it (``cfg_fresh_q``). ``cfg_valid`` comes only from a
       request loaded after the release.
   * - After a batch that ends at an unexpected ``col_tlast`` (causes 1, 2
       and 3), the next batch is accepted with ENABLE 0, also with both
       staging sets full.
     - ``ready_q`` looks ahead only through ``header_next`` and
       ``final_next``, which see such an end one cycle after ready is
       already set for the next edge.
     - A beat taken with ``col_tlast`` (``last_taken``, from the raw
       ``col_tvalid`` and ``col_tlast``) gates the next beat by
       ``header_ok``, as a foreseen final beat already did.
   * - A drop shortly before a core reset leaves ``ERROR.DROP`` clear.
     - ``DROP`` is set only when two snapshots differ, and the count existed
       only in ``dropped_q`` when the reset cleared it.
     - ``drop_lost_q``, a core flag without reset, takes ``DROPPED != 0``
       during a core reset, rides on the next snapshot (bit 133) and sets
       ``DROP``. It clears when that snapshot is acknowledged.
   * - After a long ``hresetn``, reads return a snapshot as old as the
       reset.
     - The mirror of the first fault: the core keeps its request and
       snapshot through ``hresetn``, and the ``hclk`` side captures them
       after the release.
     - The ``hclk`` side acknowledges and discards the first snapshot after
       ``hresetn`` (``snap_fresh_q``). The first kept snapshot sets the
       ``DROP`` reference.

Well-formed batches see the same ``col_tready`` as before, so the row rate is
unchanged (``bench_row_cycles`` 5.998 with and without the mends).

Tests
-----

Each test plays inside an existing run, since the bench keeps its twelve
runs, and runs alone with ``+test=NAME``. ``tb/README.rst`` describes them.

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - RTL of 54a5817
     - Mended RTL
   * - ``reset_config``
     - ``core_reset``
     - 10 BENCH FAIL lines (wrong delimiter and terminator, ``col_tready``
       high at edge 10 after the release with ENABLE 0)
     - pass
   * - ``drop_enable``
     - ``malformed``
     - 9 lines (``col_tready`` high at the edge after the ``col_tlast``
       beat, ``BATCHES`` counting with ENABLE 0), 2 in each of 4 trials
     - pass
   * - ``reset_drop``
     - ``reset_min``
     - 11 lines; 37 of 64 trials with the failure limit raised
     - pass
   * - ``snapshot_age``
     - ``ahb_reset``
     - 11 lines; 32 of 272 reads with the failure limit raised
     - pass

First lines on the RTL of 54a5817::

   BENCH FAIL at 2107.000 ns (core cycle 2107): drop_enable cause 1: col_tready high at rising edge 1 after the col_tlast beat, expected low until CTRL.ENABLE is written 1
   BENCH FAIL at 15115.000 ns (core cycle 15115): case random batch 42 word 0: byte 0, ENABLE=1 CRLF=1 DELIM=0x7c: expected ... 2d7c36 ..., got ... 2d2c36 ...
   BENCH FAIL at 86800.323 ns (core cycle 86800): reset_drop trial 1: ERROR read 00000000 250 ns after a core reset asserted 17.09 cycles after a drop, DROP set expected
   BENCH FAIL at 18847.897 ns (core cycle 18848): snapshot_age trial 0: WORDS read 4952 ending 11.9 ns after hresetn release, expected at least 4957, the words taken by 84.0 ns before the end of the data phase

Run alone with seeds 1 to 30, each test failed on the old RTL with every seed
and passed on the mended RTL with every seed. In RTL copies with one mend put
back or taken out, only the matching test failed. The four runs grew from
0.08 to 0.13 s (``malformed``), 0.42 to 0.48 s, 0.32 to 0.56 s and 1.59 to
1.72 s of wall time.

The counter check's least age of a counted event now follows the interface,
4 ``core_clk`` plus 4 ``hclk`` cycles (14 ns at the rated clocks), where it
was 6 ``hclk`` cycles (15 ns).

Not covered: the bench cannot see which staging sets are occupied, so the
trial with both sets full assumes that the held 64-row batch still occupies
its set while the CSV port is stalled. The bench runs only at the rated
clocks, so the frequency range that the interface gives for its bounds is
derived by counting synchronizer cycles, not simulated. The register unit
benches (``make check-regs-unit check-regs-partial-reset``) and the
four-state check (``make check-xprop``) pass on the mended RTL.

Reproduce::

   signoff run signoff/rfmt.toml --only lock,design,bench --out build/signoff/bench
   verilator --binary --timing -Wno-fatal -j 4 --top-module rfmt_tb -Mdir build/tb/obj -o rfmt_tb \
     rtl/rfmt_pkg.sv $(ls rtl/*.sv | grep -v rfmt_pkg.sv | sort) tb/models/*.v tb/rfmt_tb_pkg.sv tb/rfmt_tb.sv
   build/tb/obj/rfmt_tb +test=drop_enable +period_ns=1.0
