Run bench-06: a header accepted in the cycle after ENABLE 0 reaches the core
============================================================================

Top-level simulation of release 1.4 (commit 3aadfac, ``NUM_LANES`` = 2 and 4,
``core_clk`` 1.0 GHz, ``hclk`` 400 MHz and 14 ns) showed a batch formatted
with the CRLF or DELIM of a configuration transfer that also cleared ENABLE.
This run records the cause, the mend of commit 80392b8 and the bench test of
commit f866c49 on the RTL before and after.

Cause and mend
--------------

``col_tready`` comes from ``ready_q``, which is loaded from ``header_ok``, so
the ENABLE that lets a header in is the one held in the cycle before the edge
that loads ``ready_q``. The writer sampled ``cfg_crlf`` and ``cfg_delim`` at
the acceptance edge, one cycle later, into the header's queue entry. When the
transfer that clears ENABLE reaches the core at the edge that loads
``ready_q``, the header is accepted at the next edge under the old ENABLE and
the batch takes the CRLF and DELIM that came with ENABLE 0.

The mend adds one register stage: ``ready_crlf_q`` and ``ready_delim_q``
sample the configuration at every edge, as ``ready_q`` does, and
``accept_crlf_q`` and ``accept_delim_q`` hold that sample for the acceptance
edge, where the queue entry takes it. The decision and the values now come
from one cycle of the configuration. ``cfg_valid`` and ``cfg_enable`` are the
only other configuration inputs of the writer and are read together in
``header_ok``, and no other unit reads the configuration, so the writer is
the only place of this cause. The change adds 9 flops. The write bound of the
interface (64 ``core_clk`` cycles plus 8 ``hclk`` cycles) keeps its margin,
and well-formed batches see the same ``col_tready`` (``row_cycles`` 5.998
before and after).

Test
----

The bench now leaves configurations with ENABLE 0 out of the choices that a
batch may take, and fails a header accepted when only such configurations
could be held. The test ``enable_clear``, played in the ``review`` run, offers
a 5-row batch 0 to 97 core cycles after the address phase of a write of
``CTRL`` = 0x0 (sweep CRLF), and after ``CTRL`` = 0x2 followed by
``DELIM`` = 0x3B (sweep DELIM), with the address phase on even and on odd
``hclk`` edges. ``tb/README.rst`` describes it.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 3aadfac
     - Mended RTL
   * - ``+test=enable_clear``, seeds 1 to 8 and 10
     - 6 BENCH FAIL lines each (CRLF sweep positions 12 and 22 on even
       edges, 20 and 30 on odd ones, DELIM sweep 17 and 15)
     - pass, 1.0 to 1.6 s
   * - ``+test=enable_clear``, seed 9
     - 4 lines (the CRLF sweep on even edges missed)
     - pass
   * - ``review``
     - 6 lines
     - pass, 1.7 s (0.33 s before the test)
   * - the other 11 runs
     - pass
     - pass

First lines on the RTL of 3aadfac (seed 1), with the words shortened::

   BENCH FAIL at 2783.000 ns (core cycle 2783): case reuse_r14 batch 9 word 0: byte 0, ENABLE=1 CRLF=1 DELIM=0x2c: expected ... data 0d39382e33312c..., got ... data 2d0a39382e33312c...
   BENCH FAIL at 44082.000 ns ...: expected ... 0d39382e33312c..., got ... 0d39382e33313b...

The new failure line for a header accepted under ENABLE 0 alone was seen once
on a scratch copy of the writer whose ``header_ok`` ignores ENABLE, and on a
copy of the bench whose sweep starts after the write bound::

   BENCH FAIL at 400.000 ns ...: case reuse_r14 batch 9: header accepted at 370.500 ns while the core could hold only configurations with ENABLE 0

Neither copy is kept. The count of batches with a choice of configurations
is unchanged in every run (833 in ``reset_min``, 0 elsewhere).

Not covered
-----------

The test does not control where the continuous configuration transfer stands
when its write is made, so each sweep meets the failing cycle at only one or
two positions, and with seed 9 one of the four sweeps missed. The seeds
change only the ``hclk`` phase and the noise data. The DELIM sweep can show
the fault only when ``CTRL`` and ``DELIM`` cross in one transfer. The bench
runs at the rated clocks only, so the 14 ns ``hclk`` and four lanes were not
simulated here.

Reproduce::

   verilator --binary --timing -Wno-fatal -j 4 --top-module rfmt_tb -Mdir build/tb/obj -o rfmt_tb \
     rtl/rfmt_pkg.sv $(ls rtl/*.sv | grep -v rfmt_pkg.sv | sort) tb/models/*.v tb/rfmt_tb_pkg.sv tb/rfmt_tb.sv
   build/tb/obj/rfmt_tb +test=enable_clear +seed=1 +period_ns=1.0
