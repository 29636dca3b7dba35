Conversion run 01: every numeric input through the lane
=======================================================

``make check-conversions`` drove ``rfmt_num_lane`` under Verilator against
the C reference (``printf("%.9g")`` of the GNU C library for FP32) with 12
workers, on the lane RTL of commit 278eb52, which is unchanged at b48bfdc. The
harness also checks the ten-cycle latency and that characters beyond ``len``
are 0.

::

   Result: PASS
   Wall time: 5708 s
   Sweep    Ranges         Inputs        Checked Mismatches
   fp32         12  4,294,967,296  4,294,967,296          0
   int32        12  4,294,967,296  4,294,967,296          0
   date         12  4,294,967,296  4,294,967,296          0
   decimal      12    167,772,790    167,772,790          0

DECIMAL covers, at each scale 0 to 9, 63 boundary values and 2^24 random
values. The check was seen to fail with ``RFMT_CONV_BREAK=int32:12345``, which
corrupts one reference digit (one mismatch, exit 1).

The first full run printed one wrong record for FP32 -0. The fault was in the
harness, which changed the inputs and raised the clock in one step, so the
clock gates missed enables that come straight from the inputs. The harness
now settles the inputs while the clock is low, and the run above followed.
