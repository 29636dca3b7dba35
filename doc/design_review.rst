Seram-RFMT design review
========================

The plan was read against the statement of work for ordinary operation, for
limits, errors and mode changes, and for the area, timing, clock and power
budgets. Each row below is a fault that was shown with a concrete case, the
change made to the plan or the reason for none, and the test or run that
covers it. R15 to R17 came from a second reading of the plan. The bench runs
named below are those of the bench check in run signoff-01, which passed 16 of
16, as it did again in the whole runs signoff-03 and signoff-05. The clock rows
(R9, R12) are covered by the clock tree attempts of runs flow-06 and flow-12 and
by the clock check on the routed designs of runs flow-10, flow-16 and flow-18,
and R10 by run kit-check and the GDS layer check of runs flow-16 and flow-18
(in runs signoff-03 and signoff-05). The register file's unit benches ran
in run bench-03. A row is closed when the test or run named for it passes.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 25 20 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - With ``csv_tready`` registered on entry, a one-cycle drop of ready
       while word W1 is on the port makes the block load W2 from the stale
       ready, so W1 is lost. The opposite pattern sends a word twice.
     - high
     - ``csv_tready`` drives the load enable of the output register and of
       the skid entry directly. The packer sees a registered copy, and a
       two-word skid absorbs the difference.
     - Bench run ``stalls``: random ``csv_tready`` with single-cycle drops,
       every byte checked once and in order. Passed in run signoff-01.
     - closed
   * - R2
     - A set returned to the writer while the string lane still reads its
       heap. Batch N ends in a long string, N+1 waits, N+2 arrives and
       overwrites heap words not yet read, so N prints bytes of N+2.
     - high
     - A busy bit for each set is cleared by the later of the dispatcher's
       last issue and the string lane's last heap read.
     - Bench run ``review``, case ``review_r2``: a 200-byte string of quotes
       in the last row, two batches queued, ``csv_tready`` low for 100
       cycles. Passed in run signoff-01.
     - closed
   * - R3
     - String credits counted per field. A 200-byte string makes 13 pieces
       against one credit and overflows the FIFO once ``csv_tready`` drops.
     - high
     - The string lane takes a credit for each piece and pauses its heap
       reads without one.
     - Bench runs ``review`` and ``stalls``, case ``review_r3``: a
       1,024-byte string of quotes (129 pieces) with long stalls. Passed in
       run signoff-01.
     - closed
   * - R4
     - The packer's run crossed an unfinished string and a batch end.
       ``1,"abcdefghijklmnopqrst",2`` came out as ``1,"abcdefghijklmno2``
       LF ``pqrst",``, and a new batch's first field landed in the last word
       of the old one.
     - high
     - A run ends after a string piece that is not the last of its field,
       and after the last field of a batch.
     - Bench run ``review``, case ``review_r4``, with ``csv_tlast`` and
       ``csv_tkeep`` checked at the batch boundary. Passed in run signoff-01.
     - closed
   * - R5
     - Writes in column order conflict where a column's last word and the
       next column's first share a bank (8, 32 and 56 rows), and eight
       masked null writes a beat waste cycles on small batches. An 8-row,
       12-column batch took about 5.6 cycles a row.
     - medium
     - The writer holds two beats and stores any three held words in
       distinct banks, and writes null tiles only for row bands present. The
       rate is stated for batches of 16 rows or more.
     - Bench run ``shapes`` (1, 8, 16, 32, 56 and 64 rows) and the
       ``workload`` run's ``row_cycles`` figure. Run signoff-01:
       ``row_cycles`` 5.998 with 2 lanes, goal 11.996 of at most 12.
     - closed
   * - R6
     - Clock gates block the synchronous reset. With the output group gated
       off by a stalled DMA, ``core_rst_n`` never clears ``csv_tvalid``.
     - high
     - ``rfmt_clock_gate`` keeps the gate open while its group's reset is
       asserted.
     - ``make check-xprop`` (reset with every enable low), PASS in run
       flow-08, and the bench run ``core_reset`` (reset with ``csv_tvalid``
       high and ``csv_tready`` low), passed in run signoff-01. Gate-level
       runs from random starts in signoff-01 showed a separate fault, a
       ``csv_tvalid`` that stays high for up to two edges after assertion.
       The RTL now gates ``csv_tvalid`` and ``col_tready`` with the reset
       synchronizer's output, and no run has been made on it yet.
     - closed
   * - R7
     - A transfer in the first cycle after ``hresetn`` is lost when a
       synchronizer holds the slave in reset after the master has left it.
     - medium
     - The ``hclk`` domain uses ``hresetn`` directly as its synchronous
       reset.
     - Bench run ``ahb_reset``: a write and read-back in the first cycle
       after release. Passed in run signoff-01.
     - closed
   * - R8
     - A reset of one side tears crossing data. A core reset during a
       snapshot clears the counters while the ``hclk`` side captures them.
     - medium
     - Each direction sends from a holding register that is never reset and
       loads only while its handshake is idle. The minimum reset lengths
       cover the other side's synchronizer and capture. After its own reset
       each side discards the first transfer it receives, which may predate
       the reset, and a drop count that a core reset clears before a
       snapshot carries it still sets ``ERROR.DROP``.
     - Bench run ``reset_min`` and the register file's unit bench, with each
       reset at its minimum length in every cycle of both transfers.
       ``reset_min`` passed in run signoff-01, and the unit bench in run
       bench-03. The bench tests ``reset_config``, ``snapshot_age`` and
       ``reset_drop`` cover long resets and a drop just before a core reset
       (run bench-05), and passed in run signoff-09.
     - closed
   * - R9
     - A hand-built trunk to the lanes' centroid makes the longest clock path
       394 um against 317 um from the core centre, and hand-balanced gated
       branches showed 84 ps of skew.
     - high
     - One tree from the root buffer by the pin, balanced by the tree
       builder, with wire on M5 to M7. A trunk to the core centre only if
       the first tree misses.
     - The first tree missed (runs flow-06 and flow-08: 425.3 ps and
       89.1 ps at the slow corner). The trunk to the core centre, with an
       H-tree to 16 taps and the clock gates at the taps (run flow-12), meets
       both on the routed design of run flow-10: 322.5 ps and 73.8 ps at the
       slow corner, 231.9 ps and 60.9 ps at the fast corner
       (``make check-clock-tree``), and clock-pin slew of 40.6 ps at TT
       (run signoff-02). On the rebuild of run flow-16: 318.0 ps and 61.3 ps
       at the slow corner, 227.4 ps and 49.8 ps at the fast corner, 34.4 ps
       of clock-pin slew at TT (run signoff-03). On the rebuild of run
       flow-18: 304.7 ps and 58.9 ps at the slow corner, 217.5 ps and 49.3 ps
       at the fast corner, 36.8 ps of clock-pin slew at TT (run signoff-05).
     - closed
   * - R10
     - The seven-metal set-up kept V9 and Pad, so Pad became the routing
       layer above M7, and the track and RC scripts still named removed
       layers.
     - medium
     - The set-up removes every layer above M7 and everything that names one,
       then checks that M7 is the top routing layer.
     - The set-up's own check, which failed on the unmodified kit and
       passed on the copy (run kit-check), and the GDS layer check, which
       found 4,610,774 shapes on M1 to M7 and none above in the final layout
       of run flow-08 and failed on a sample with an M8 shape (run
       physical-checks-01).
     - closed
   * - R11
     - The locked ``cells`` value is twice the planned 52,000, so the size
       check passes up to 156,000 synthesized cells.
     - note
     - Not taken. The locked value is a ceiling, because synthesis settings
       alone move the count by half. The placed count against 52,000 is set
       by ``NUM_LANES`` and reported as the project's own figure.
     - First synthesis run record (run flow-01). The size check of run
       signoff-01 passed at 82,254 synthesized cells, and that of run signoff-03
       at 83,627.
     - closed
   * - R12
     - The limits hold no bound on clock insertion (350 ps) or skew (80 ps).
     - note
     - Not taken into the limits, because the sign-off clock figures count
       only registers and not macro clock pins. The project's own script
       measures both over all sinks at every corner.
     - ``make check-clock-tree`` measures both over every flop and memory
       clock pin at the slow and the fast corner. It failed on a tree with a
       weakened buffer and an open memory clock pin (run
       physical-checks-01), and it runs in ``make signoff`` (run flow-08).
       The typical corner is not measured. The misses themselves stand
       under R9.
     - closed
   * - R13
     - Four lanes cannot beat four cycles for a 12-column row, because three
       banks give at most three fields of a row a cycle.
     - note
     - ``NUM_LANES`` is 2 or 3 in practice. The planned size is corrected
       rather than the design padded.
     - First synthesis run record (run flow-01). The specification now
       gives the measured size of 83,627 synthesized cells with two lanes
       (run signoff-03; 82,254 in run signoff-01) as the planned size.
     - closed
   * - R14
     - The kit's SRAM models OR each write into the old word, and the
       fakeregfile model has one port where its LEF and Liberty are 1R1W
       with a write mask. A reused set would show both batches' bits.
     - medium
     - Each macro has a model of the project's with the LEF's pins and plain
       write behaviour.
     - Bench run ``review``, case ``reuse_r14`` (both sets reused with
       different data), and the sign-off macros check on pins. Both passed
       in run signoff-01.
     - closed
   * - R15
     - Registering every AHB input and output makes a legal read
       impossible. The ``ahb_hreadyout`` register cannot know of a read
       sampled at the same edge, so it either completes the read with stale
       data or idles low and hangs the bus on an IDLE transfer.
     - high
     - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hready``, ``ahb_hsize`` and
       ``ahb_hwrite`` feed the ``ahb_hreadyout`` and ``ahb_hresp`` registers
       directly. Reads get
       one wait state, IDLE and BUSY none.
     - Bench run ``regs`` (every transfer kind, wait states and read data),
       passed in run signoff-01, and the register file's unit bench,
       passed in run bench-03.
     - closed
   * - R16
     - A null string slot holding leftover data (offset and length 0xFFFF)
       fails the heap check, so a valid batch of up to 64 rows is dropped.
     - high
     - Null slots and padding rows are exempt from the heap check. The
       writer reads the null tile through a null-store read cycle that the
       dispatcher leaves free.
     - Bench run ``nulls``, case ``nulls`` (null slots with 0xFFFF, heap of
       100 bytes). Passed in run signoff-01.
     - closed
   * - R17
     - ``hresetn`` asserted asynchronously can be sampled by some flops of
       an edge and missed by others. A missed request flop and a reset busy
       flop reload the holding register while the core captures it, so the
       core keeps a mix of two configurations.
     - medium
     - Holding-register loads are gated by the sending side's reset, and a
       request rises one cycle after its load, so the data stays stable
       through a partly sampled reset.
     - Bench run ``reset_min`` and the register file's unit bench cover the
       whole-reset cases. The partial-reset bench
       (``make check-regs-partial-reset``) deposits the reset on every subset
       of the six ``hclk`` groups of the transfer, at each edge of a
       transfer, for an early assertion and an early release, at 9 clock
       phases: 14,976 cases with no mixed configuration (run bench-03).
       Late-resolving synchronizer stages are not modelled.
     - closed
