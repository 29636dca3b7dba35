# Seram-RFMT

Seram-RFMT is the columnar-to-CSV result formatter of the query-result offload
chip. It takes column batches of up to 64 rows and 24 columns on a 256-bit
AXI4-Stream, formats INT32, DECIMAL(9,s), DATE, FP32 (`%.9g`) and quoted
string fields in parallel lanes, and packs the text into 32-byte words on a
second AXI4-Stream to the host DMA. An AHB-Lite slave on the 400 MHz fabric
clock holds the configuration and the counters. The block is one flat level,
`rfmt`, on ASAP7 at 1.0 GHz with seven metal layers and nine SRAM macros.

**Status: signed off, release 1.5 (commit 15aeb20).** The sources hold
the mends of releases 1.3 and 1.4 and one more in the writer: a batch takes
CRLF and DELIM from the same cycle of the configuration as the ENABLE that
lets its header in (run `bench-06`). The block is a new implementation of them
(run `flow-22`), not an ECO. `make signoff` with `--record` on it (run
`signoff-10`) ends in **SIGNOFF PASS** (29 checks pass; frozen, antenna,
levels, faults and record are not applicable), and the project's own scripts
pass on the same database. On commit 15aeb20 the release run (run
`release-06`) ends in **SIGNOFF PASS** (30 checks pass, the record among
them). The figures below are from runs `flow-22` and `signoff-10` on commit
572104f. Commit 663eff1 adds the bench test `drop_reference` and a fault that
the sign-off plants for it (run `bench-07`), and changes no RTL, constraint
or flow file. On a clean clone of it `make signoff` ends in **SIGNOFF PASS**
(run `signoff-11`: 30 checks pass, `faults` among them; lock is not
applicable there, since the locked limits are not beside the clone) with the
same figures, the project's scripts pass, and its 16 hand-off files equal
those of release 1.5.

![Placement by unit](runs/rfmt_units.png)

The picture shows the routed design of run `flow-22` coloured by unit: banks
A0 to A2 and heap 0 in the north band, B0 to B2 and heap 1 in the south band,
the null store between them, the writer and dispatcher to the west, the two
numeric lanes in the middle, the string lane south of them and the packer to
the east.
The clock tree, the grid and the routed wire density of the same run are in
`runs/` (`rfmt_clock.png`, `rfmt_power.png`, `rfmt_congestion.png`).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz, slack not negative in both modes at SS, TT, FF | setup +24.3 ps (func SS), +172.5 (TT), +242.9 (FF); hold +28.7 (SS), +21.9 (TT), +8.4 ps (FF); shift setup +833.7 ps | signoff-10 |
| Conversions | every FP32 as `%.9g` (every NaN as `nan`), INT32, DATE exact | all 2^32 inputs of each, and DECIMAL boundaries, 0 mismatches; the NaN rule: all 2^32 FP32 inputs, 16,777,214 NaNs, 0 mismatches | conversions-01, bench-04 (on the lane that the sources now hold) |
| Throughput | a 12-column row every 12 / NUM_LANES cycles | `row_cycles` 5.998 with 2 lanes | signoff-10 (bench) |
| Size | 83,627 synthesized cells (corrected from the plan's 52,000) | 83,203 synthesized, 87,343 routed standard cells (without taps and fill) with NUM_LANES = 2 | signoff-10 (open) |
| Outline | die 238.41 x 160.38 um (38,237 um2) | die 38,236 um2, core 36,532 um2, cells 13,204 um2 | signoff-10 |
| Layers | signals on M2 to M7, nothing above M7 | 0 routing violations, DRC and LVS pass, 4,503,767 shapes on M1 to M7 and none above | flow-22, signoff-10 |
| Insertion delay, skew | at most 350 ps and 80 ps | slow 310.2 ps, 60.9 ps; fast 219.1 ps, 48.2 ps | signoff-10 (check-clock-tree) |
| Clock-pin slew | at most 60 ps at TT | 36.9 ps | signoff-10 |
| Slew | at most 0.32 ns | 0.249 ns at SS, 0.243 at TT, 0.254 at FF | signoff-10 |
| Grid straps | at most 25% of M6 and M7 tracks | M6 15.6%, M7 13.6% | signoff-10 (check-shares) |
| Vt mix | SLVT at most 32% of cells | 6.7% (5,815 of 87,343) | signoff-10 (check-shares) |
| Scan | 16 chains, chain 15 on `hclk`, shift simulation | 16 chains, 15,206 scan flops, shift check PASS | signoff-10 (check-scan) |
| Power | on the bench workload | 98.56 mW at TT (memories at their assumed 5 and 3 mW) | signoff-10 |
| Static IR drop | at most 3% per rail | VDD 2.01% (14.1 mV), VSS 1.90%; the flow's own vectorless analysis at SS reads 6.38% and 5.71% | signoff-10, flow-22 |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20 | signoff-10 |
| Coverage | lines and branches | 99.8% and 99.3% | signoff-10 |

## Running

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), Verilator, Icarus Verilog, Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout and Python 3.
Nothing of the ASAP7 kit is kept in the repository; `make kit` derives the
seven-metal platform into `build/` (see the specification, "Seven-metal kit").

The test command, which CI runs, is

    signoff run signoff/rfmt.toml --only lock,design,bench,coverage,mutants

and `bash .ci/run` runs it together with the model tests, the four-state
reset check, the flow through global placement with the project's floorplan
and scan checks, the register file's unit benches, the database step's
bad-input check, and then `signoff run signoff/rfmt.toml --early` on the
placed database and `signoff run signoff/rfmt.toml --only faults`, which
plants each fault of `tests/faults` in a copy of the project and needs a
bench run to catch it. The independent steps run side by side, so the flow
through global placement sets CI's length. A rehearsal on a clean clone of
commit 663eff1 with an empty `HOME` passed 10 of 10 steps in 975 s (run
bench-07; the flow step 858 s, beside a `make signoff` in its synthesis and
placement), within the aim of 20 minutes.

| Command | What it does |
|---|---|
| `make cases` | regenerates the bench vectors in `tests/cases` from the reference model |
| `make model-test` | runs the reference model's tests |
| `make check-xprop` | four-state Icarus simulation: no control output unknown after reset |
| `make check-conversions` | every FP32, INT32 and DATE input and DECIMAL boundaries through the numeric lane against C (outside CI, 95 minutes on 12 workers) |
| `make kit` | derives and checks the seven-metal platform |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, to the routed GDS; run flow-22 took 5,036 s to `make route` and 375 s for `make final` on 12 threads (`FLOW_CORES=12`) |
| `make signoff` | `make final` and `make views`, then `signoff run` whole on `signoff/rfmt.toml` (`SIGNOFF_ARGS=--record` or `--release` are passed on) and the project's scripts, and fails if any part fails; run signoff-10 took 1,959 s as one call, of which the sign-off itself took 974 s with `-j 12` |
| `make views` | hand-off views under `build/views`: netlists, SPEF per corner, SDC per mode, abstract LEF, Liberty at SS, TT and FF |
| `make check-views` | loads the abstract and the timing models in a small parent and times it at each corner (`check-views-bad` shows it failing on a damaged model) |
| `make manifest MANIFEST_RUN=...` | writes `release/manifest.rst`: each hand-off file with its size and SHA-256 |
| `make compare-manifests MANIFEST_SECOND=...` | compares two manifests item by item, for example of two builds of one commit |
| `make pictures PICTURE_RUN=...` | placement by unit, clock tree, grid and routed wire density as PNG |
| `make check-regs-unit`, `make check-regs-partial-reset` | the register file's unit bench, and a sweep of partly sampled `hresetn` edges over a configuration transfer (`check-regs-partial-reset-bad` shows it failing without the reset gating of the load) |
| `make check-scan` | shift simulation through every chain of the final netlist (`check-scan-bad` shows it failing on a broken chain) |
| `make check-clock-tree`, `make check-gds-layers`, `make check-shares`, `make check-spef-ports` | the project's physical checks; each has a `-bad` target that shows it failing |
| `make check-gds-dates-bad` | shows that the GDS date step makes two dated writes of one layout equal and stops on a damaged file |
| `make check-odb-access-bad` | shows that the database step (no stored pin-access analysis) makes two databases that differ only in its grouping equal and stops on a damaged file |
| `make flow-ci` | the flow through global placement with its checks |

Earlier ECOs are kept in `eco/`, outside the build and CI. The functional ECO
of release 1.3 (the NaN patch, the stages `eco.mk` and `eco_patch.mk`, their
sign-off `eco_signoff.mk` and `rfmt_eco.toml`, and the scripts they call) runs
at commit 54a5817, where the make fragments sit under `mk/` and the
configuration under `signoff/`; the sources no longer take the patch, since
they hold its change. The slew and hold ECO of runs flow-09, flow-13 and
flow-17 (`rfmt_eco_extract.tcl`, `rfmt_eco_hold.tcl`) runs at commit
c68868a, where both sit under `flow/` and `mk/eco.mk` calls them.

## Hand-off

Integration receives release 1.5. Its routed database, GDS, netlists and
parasitics are rebuilt by `make final` and `make views` and are not kept in
the repository. The views that a parent reads (abstract LEF, Liberty at SS,
TT and FF, SDC for both modes and the boundary SDC per corner) are committed
under `views/`, built from the database of run flow-22, and the `rebuilt`
check compares them with a fresh `make views` (9 of 9 in run signoff-10). The
abstract is identical to that of release 1.4. `release/manifest.rst` lists
every hand-off file with its SHA-256 (run flow-22). The GDS has zero header
dates, each SPEF a fixed `*DATE`, and the routed database keeps no stored
pin-access analysis, so a rebuild of one database gives the same bytes.
Integration is described in `doc/integration.rst` and the grid in
`doc/power_grid.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `rfmt` |
| `tb/` | top-level bench (`rfmt_tb`), unit benches, macro models |
| `model/` | Python reference model and the vector generator |
| `tests/` | generated vectors, conversion check, four-state check, flow, scan and view checks, planted faults |
| `constraints/` | SDC for the `func` and `shift` modes |
| `kit/` | seven-metal platform set-up and its check |
| `flow/` | flow settings and the project's hooks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration, power grid, design review |
| `views/` | hand-off views of release 1.5 (generated by `make views`) |
| `eco/` | earlier ECOs, outside the build (they run at commits 54a5817 and c68868a) |
| `release/` | manifest generator and the manifest of release 1.5 |
| `runs/` | run table, run records and pictures |

## Closed and open

Closed in runs flow-22 and signoff-10: setup and hold in both modes at every
corner; slew and capacitance; the `rtl` check; clock insertion, skew and
clock-pin slew (the trunk and H-tree of clock tree attempt 4); gate-level
simulation from random starts; equivalence, crossings, structure, parasitics,
placement, macros, grid, routing, DRC and LVS; power and static drop; the
committed views (`rebuilt`); the record (`runs/signoff.csv`); the lock; the
scan shift, grid share, SLVT share, GDS layer, floorplan, four-state and
hand-off view checks. The four faults at the crossings and the column-stream
flow control are mended, and each has a bench test that fails on the RTL of
release 1.3 (run bench-05). The batch that took the CRLF or DELIM sent with
ENABLE 0 is mended, and its test `enable_clear` fails on the RTL of release
1.4 (run bench-06). A partly sampled `hresetn` (design review R17) is shown
by a unit bench over every subset of the transfer's flops (run bench-03).
The fault that arms `ERROR.DROP` before the first snapshot after `hresetn`
is caught by the test `drop_reference`, which reads `ERROR` after `hresetn`
pulses while `DROPPED` is not 0; the fault is planted by the sign-off's
`faults` check (run bench-07).
`make signoff` as one call on a clean checkout of commit 15aeb20 passed in
7,545 s at 12 flow threads, and its 16 hand-off files, the routed database
and GDS among them, equal those of `release/manifest.rst` (run release-06).

Open (`signoff/pending`, run records in `runs/`):

- Size: 87,343 routed standard cells against the plan's 52,000 (row
  `placed_cells`); with NUM_LANES = 2, the smallest count accepted, one
  numeric lane costs about 26,000 cells.
- Two mutants survive. The parser's band bit is equivalent (`tb/README.rst`).
  The reset synchronizer's first stage left set through a reset releases the
  units one edge early, which no port shows within the interface's bounds now
  that `col_tready` waits for a configuration loaded after the release; a
  bench check inside the design caught it, but the sign-off refuses benches
  that reach inside the design. The bars pass (29 of 30, 19 of 20).
- The frequency range that the interface gives for its bounds in cycles of
  both clocks (hclk at least a sixteenth of core_clk) is derived by counting
  synchronizer cycles; the bench runs at the rated clocks only.
- The bench cannot see which staging sets are occupied, so its trial of a
  header after an unexpected `col_tlast` with both sets full rests on the
  stalled CSV port holding the older batch.
- The test `enable_clear` does not control where the continuous
  configuration transfer stands when its write is made, so each sweep meets
  the failing cycle at one or two positions; on the RTL of release 1.4 it
  failed with every seed from 1 to 10, but one of its four sweeps missed with
  seed 9 (run bench-06).
- The flow's own vectorless drop estimate at SS reads 6.4% on VDD and 5.7%
  on VSS (run flow-22), while sign-off's drop on the workload is 2.0% and
  1.9%. Run flow-15 found where it builds up and a grid that reads 1.97% on
  that estimate; it is not adopted.
- The block has no spare cells, so a change after masks cannot be metal-only
  (see the specification, "Engineering change orders").
- The reset assertion path from `core_rst_n` to `csv_tvalid` and
  `col_tready` runs through clear arcs, which static timing does not
  propagate, so it is untimed (see `doc/integration.rst`).

## Release 1.5

Release 1.5 is commit 15aeb20 (local tag `v1.5`). On it, `signoff run
signoff/rfmt.toml --release` ends in **SIGNOFF PASS** (30 checks pass;
frozen, antenna, levels and faults are not applicable), in 1,087 s (run
`release-06`), after the layout of run flow-22 and its sign-off (run
signoff-10).

Release notes:

- A header is accepted only under a configuration with ENABLE 1, and its
  batch takes CRLF and DELIM from that same configuration. A batch no longer
  takes the values that reached the core together with ENABLE 0 when its
  header arrives in the cycle after them (writer, one register stage of
  9 flops).
- The bench never lets a batch take a configuration with ENABLE 0, and its
  test `enable_clear` sweeps a header against such a write.
- A new implementation (run flow-22): the abstract, outline and pins are
  unchanged, the timing models and every cell placement are new. `views/`
  and `release/manifest.rst` hold its files.

## Release 1.4

Release 1.4 is commit 3aadfac (local tag `v1.4`). On it, `signoff run
signoff/rfmt.toml --release` ends in **SIGNOFF PASS** (30 checks pass;
frozen, antenna, levels and faults are not applicable), in 1,882 s (run
`release-05`), after the layout of run flow-21 and its sign-off (run
signoff-09).

Release notes:

- A beat with `col_tlast` holds `col_tready` low from the next edge until a
  new batch may start, wherever the batch ends; a batch after a malformed one
  is no longer taken while `CTRL.ENABLE` is 0 or both staging sets are full.
- After a core reset the core uses only a configuration loaded after the
  release, so writes made during the reset apply to the first batch.
- A drop shortly before a core reset sets `ERROR.DROP`.
- After `hresetn` a read never returns a snapshot loaded before the reset.
- Every FP32 NaN prints as `nan`, as in release 1.3.
- A new implementation (run flow-21): the abstract, outline and pins are
  unchanged, the timing models and every cell placement are new. `views/`
  and `release/manifest.rst` hold its files.
- The documents give the row rate for the delivered two lanes only, the
  word-to-read bound in cycles of both clocks, the clock range of the
  bounds, and the scan chains of this database.

## Release 1.3

Release 1.3 is commit eb50716 (local tag `v1.3`), the ECO of release 1.2.
Its stages and configuration run at commit 54a5817.
On it, `signoff run signoff/rfmt_eco.toml --release` ends in **SIGNOFF
PASS** (31 checks pass; antenna, levels and faults are not applicable), in
2,788 s (run `release-04`, which also gives the worst setup and hold paths in
each mode at SS and FF). It follows the ECO's stages (run `eco-01`) and its whole
sign-off (run `signoff-08`) on the routed database of run flow-20.

Release notes:

- Every FP32 NaN prints as `nan`, whatever its sign and payload. Releases
  1.0 to 1.2 print a NaN with its sign bit set as `-nan`. Every other value
  prints as before.
- The change is a functional ECO on the routed database of release 1.2
  (`make eco`): five gates added in the cones of `negative_q[1]` of each
  numeric lane, two gates removed, no other cell moved, and the pins, the
  outline and the clock tree unchanged. Setup at func SS is +30.1 ps and
  hold at FF +7.9 ps.
- `views/` and `release/manifest.rst` held the ECO's hand-off files, and
  release 1.2's were in `views/release-1.2/` and `release/manifest-1.2.rst`
  (commit 54a5817).
- The routed ECO's DRT-1231 stops of runs flow-09, flow-13 and flow-17 are
  understood and avoided (see run `eco-01`).

## Release 1.2

Release 1.2 is commit 8d649ad. On it, `signoff run signoff/rfmt.toml
--release` ends in **SIGNOFF PASS** (30 checks pass; frozen, antenna, levels
and faults are not applicable), in 1,762 s, after `make signoff` from a
clean checkout (runs flow-20, signoff-07 and release-03).

Release notes:

- The same layout as releases 1.0 and 1.1: the DEF, the netlist, the GDS and
  every sign-off figure are unchanged.
- The routed database keeps no stored pin-access analysis (`make final`
  removes it, see `doc/integration.rst`), so it repeats byte for byte. Two
  builds give the same size and SHA-256 for all 16 files of
  `release/manifest.rst` (run flow-20).
- The register file's unit benches run from make and in CI, and a sweep of
  partly sampled `hresetn` edges closes design review R17 (run bench-03).

## Release 1.1

Release 1.1 is commit 4a1e71c. On it, `signoff run signoff/rfmt.toml
--release` ends in **SIGNOFF PASS** (30 checks pass; frozen, antenna, levels and faults are not applicable), in 1,422 s, after `make signoff` from a clean
checkout (runs flow-19, signoff-06 and release-02).

Release notes:

- The same layout as release 1.0: the DEF, the netlist, the GDS content and
  every sign-off figure are unchanged.
- The hand-off files carry no build date: GDS header dates are zero, each
  SPEF has `*DATE "not recorded"`, and the memories' derate lines in the mode
  SDC (`views/rfmt_func.sdc`, `views/rfmt_shift.sdc`) are sorted. A second
  build gives the same SHA-256 for 15 of the 16 files in
  `release/manifest.rst`; the routed database differed in its stored
  pin-access grouping, which release 1.2 removes.
- `make compare-manifests` compares the manifests of two builds.

## Release 1.0

Release 1.0 is commit 48245b7 (tag `v1.0`). On it, `signoff run
signoff/rfmt.toml --release` ends in **SIGNOFF PASS** (30 checks pass; frozen,
antenna, levels and faults are not applicable), in 1,709 s, after `make
signoff` from a clean checkout (run `release-01`).

Release notes:

- The block as specified: column batches to CSV with two numeric lanes and
  one string lane, AHB-Lite registers, 16 scan chains, nine memories, on
  ASAP7 with seven metals at 1.0 GHz.
- Routed database and GDS rebuilt by `make signoff`; the views (abstract,
  Liberty at SS, TT and FF, mode and boundary SDC) committed under `views/`;
  `release/manifest.rst` as of commit 70a67cd gave every hand-off file's
  size and SHA-256 (run flow-18); release 1.1 replaces it.
- Integration notes in `doc/integration.rst`, the grid and its drop in
  `doc/power_grid.rst`, the seven-metal kit scripts in `kit/`.
- Known limits: the open items of that time; 6 of the 16 hand-off files
  repeated in content only (header dates, SPEF date, derate order).
