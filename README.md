# Seram-RFMT

Seram-RFMT is the columnar-to-CSV result formatter of the query-result offload
chip. It takes column batches of up to 64 rows and 24 columns on a 256-bit
AXI4-Stream, formats INT32, DECIMAL(9,s), DATE, FP32 (`%.9g`) and quoted
string fields in parallel lanes, and packs the text into 32-byte words on a
second AXI4-Stream to the host DMA. An AHB-Lite slave on the 400 MHz fabric
clock holds the configuration and the counters. The block is one flat level,
`rfmt`, on ASAP7 at 1.0 GHz with seven metal layers and nine SRAM macros.

**Status: signed off, release 1.3 (commit eb50716), the ECO of release 1.2.**
Every FP32 NaN now prints as `nan` (see `doc/interface.rst`). The change was
made as a functional ECO on the routed database of release 1.2 (run
`eco-01`): five gates copied into two cones, two gates swept, 2,569 nets
rerouted, with every other cell, the clock tree, the pins and the outline
kept (sign-off's `frozen` check). The ECO's whole `signoff run
signoff/rfmt_eco.toml --record` (run `signoff-08`) passed every check, and
on commit eb50716 the release run (run `release-04`) ends in
**SIGNOFF PASS** (31 checks pass; antenna, levels and faults are not
applicable). Release 1.2 (commit 8d649ad, runs `flow-20`,
`signoff-07`, `release-03`) is still what `make` builds: no input of its
stages has changed since commit 8d649ad, two clean builds of it gave the same
bytes (run flow-20), and `make compare-manifests` of `release/manifest-1.2.rst`
against a manifest written now from the flow-20 build passes on 16 of 16
files. No third clean build of release 1.2 was made for release 1.3. The figures below are release 1.2's
from runs `flow-18` and `signoff-05` (equal in `flow-19`, `flow-20`,
`signoff-06`, `signoff-07` and `release-03`), with the ECO's where it
differs, from run `signoff-08`.

![Placement by unit](runs/rfmt_units.png)

The picture shows the routed design of run `flow-18` coloured by unit: banks
A0 to A2 and heap 0 in the north band, B0 to B2 and heap 1 in the south band,
the null store between them, the writer and dispatcher to the west, the two
numeric lanes and the string lane in the middle and the packer to the east.
The clock tree, the grid and the routed wire density of the same run are in
`runs/` (`rfmt_clock.png`, `rfmt_power.png`, `rfmt_congestion.png`).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz, slack not negative in both modes at SS, TT, FF | setup +29.1 ps (func SS), +207.0 (TT), +265.9 (FF); hold +34.8 (SS), +20.3 (TT), +8.7 ps (FF); shift setup +816.1 ps. ECO: setup +30.1, +208.0, +266.2; hold +35.3, +20.9, +7.9 ps | signoff-05; ECO signoff-08 |
| Conversions | every FP32 as `%.9g`, INT32, DATE exact; from release 1.3 every NaN as `nan` | all 2^32 inputs of each, and DECIMAL boundaries, 0 mismatches; the patched lane: all 2^32 FP32 inputs, 16,777,214 NaNs, 0 mismatches | conversions-01, bench-04 |
| Throughput | a 12-column row every 12 / NUM_LANES cycles | `row_cycles` 5.998 with 2 lanes | signoff-05 (bench) |
| Size | 83,627 synthesized cells (corrected from the plan's 52,000) | 83,627 synthesized, 87,561 routed standard cells (without taps and fill) with NUM_LANES = 2 | signoff-05, flow-18 (open) |
| Outline | die 238.41 x 160.38 um (38,237 um2) | die 38,236 um2, core 36,532 um2, cells 13,211 um2 | signoff-05 |
| Layers | signals on M2 to M7, nothing above M7 | 0 routing violations, DRC and LVS pass, 4,506,042 shapes on M1 to M7 and none above | flow-18, signoff-05 |
| Insertion delay, skew | at most 350 ps and 80 ps | slow 304.7 ps, 58.9 ps; fast 217.5 ps, 49.3 ps | signoff-05 (check-clock-tree) |
| Clock-pin slew | at most 60 ps at TT | 36.8 ps | signoff-05 |
| Slew | at most 0.32 ns | 0.2643 ns at SS, 0.2192 at TT, 0.2258 at FF | signoff-05 |
| Grid straps | at most 25% of M6 and M7 tracks | M6 15.6%, M7 13.6% | signoff-05 (check-shares) |
| Vt mix | SLVT at most 32% of cells | 7.1% (6,227 of 87,561) | signoff-05 (check-shares) |
| Scan | 16 chains, chain 15 on `hclk`, shift simulation | 16 chains, 15,192 scan flops, shift check PASS | signoff-05 (check-scan) |
| Power | on the bench workload | 98.78 mW at TT (memories at their assumed 5 and 3 mW) | signoff-05 |
| Static IR drop | at most 3% per rail | VDD 2.012% (14.1 mV), VSS 1.894%, at the null store; the flow's own vectorless analysis at SS reads 7.96% and 7.74% | signoff-05, flow-18 |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 | bench-02; mutants pass in signoff-05 |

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
bad-input check, the ECO configuration's function checks on the patched copy
(`signoff run signoff/rfmt_eco.toml --only lock,design,bench`), the patched
bench failing on the frozen RTL, the cone search stopping on two equal
netlists, and `signoff run signoff/rfmt.toml --early` on the placed
database. The independent steps run side by side, so the flow through
global placement (1,279 s) sets CI's length: a rehearsal on a clean clone
of commit 967a4dd with an empty `HOME` passed 12 of 12 steps in about 1,530 s.
The aim of 20 minutes is not met, since the flow step alone takes 21 minutes.

| Command | What it does |
|---|---|
| `make cases` | regenerates the bench vectors in `tests/cases` from the reference model |
| `make model-test` | runs the reference model's tests |
| `make check-xprop` | four-state Icarus simulation: no control output unknown after reset |
| `make check-conversions` | every FP32, INT32 and DATE input and DECIMAL boundaries through the numeric lane against C (outside CI, 95 minutes on 12 workers) |
| `make kit` | derives and checks the seven-metal platform |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, to the routed GDS |
| `make signoff` | rebuilds release 1.2 to its views, then its ECO (`make eco`, `make eco-views`), runs `signoff run` whole on `signoff/rfmt.toml` and `signoff/rfmt_eco.toml` (`SIGNOFF_ARGS=--record` or `--release` are passed on to both) and the project's scripts on both databases, and fails if either fails; run flow-18 built the base on 14 threads (`FLOW_CORES=14`) in 2 h 13 min, run signoff-07 took 4,182 s from the routed database, and the ECO's stages took about 75 min (run eco-01) |
| `make eco-src` | applies `eco/nan.patch` (RTL, model, bench, vectors) to a copy under `build/eco/src` and writes its `build/eco/design.json` |
| `make eco-model-test`, `make eco-bench`, `make eco-lane-bench` | the patched model's tests, the patched top bench (the `types` run now plays the `nan` case too) and the lane bench on the patched copy |
| `make eco-bench-frozen-bad`, `make eco-conversions-frozen-bad` | show the patched bench and the conversion check failing on the frozen RTL, on negative NaNs |
| `make eco-conversions` | every FP32 input through the patched lane (run bench-04: 4,294,967,296 inputs, 16,777,214 NaNs, 0 mismatches, 7,071 s on 4 workers) |
| `make eco` | the ECO on the routed database of release 1.2: `eco-synth`, `eco-cones`, `eco-apply`, `eco-route`, `eco-final` (see the specification, "Engineering change orders") |
| `make eco-views` | hand-off views of the ECO database under `build/eco/views` |
| `make check-eco-cones-bad` | shows the cone search stopping on two equal netlists |
| `make views` | hand-off views of release 1.2 under `build/views`: netlists, SPEF per corner, SDC per mode, abstract LEF, Liberty at SS, TT and FF |
| `make check-views` | loads the abstract and the timing models in a small parent and times it at each corner (`check-views-bad` shows it failing on a damaged model) |
| `make manifest MANIFEST_RUN=...` | writes `release/manifest.rst`: each hand-off file with its size and SHA-256 (`VIEWS_ODB` and `VIEWS_DIR` select the ECO's files) |
| `make compare-manifests MANIFEST_SECOND=...` | compares two manifests item by item, for example of two builds of one commit |
| `make pictures PICTURE_RUN=...` | placement by unit, clock tree, grid and routed wire density as PNG |
| `make check-regs-unit`, `make check-regs-partial-reset` | the register file's unit bench, and a sweep of partly sampled `hresetn` edges over a configuration transfer (`check-regs-partial-reset-bad` shows it failing without the reset gating of the load) |
| `make check-scan` | shift simulation through every chain of the final netlist (`check-scan-bad` shows it failing on a broken chain) |
| `make check-clock-tree`, `make check-gds-layers`, `make check-shares`, `make check-spef-ports` | the project's physical checks; each has a `-bad` target that shows it failing |
| `make check-gds-dates-bad` | shows that the GDS date step makes two dated writes of one layout equal and stops on a damaged file |
| `make check-odb-access-bad` | shows that the database step (no stored pin-access analysis) makes two databases that differ only in its grouping equal and stops on a damaged file |
| `make flow-ci` | the flow through global placement with its checks |

## Hand-off

Integration receives release 1.3, the ECO database. Its routed database,
GDS, netlists and parasitics are rebuilt by `make eco` and `make eco-views`
and are not kept in the repository. The views that a parent reads (abstract
LEF, Liberty at SS, TT and FF, SDC for both modes and the boundary SDC per
corner) are committed under `views/`, built from the ECO database of run
eco-01, and `signoff/rfmt_eco.toml`'s `rebuilt` check compares them with a
fresh `make eco-views` (9 of 9 in run signoff-08). `release/manifest.rst`
lists every hand-off file of the ECO with its SHA-256 (run eco-01).

Release 1.2's views stay under `views/release-1.2/`, compared by
`signoff/rfmt.toml`'s `rebuilt` check with a fresh `make views`, and its
manifest is `release/manifest-1.2.rst` (run flow-20, commit 8d649ad). Each
configuration compares only the views that it builds. The GDS has zero header
dates, each SPEF a fixed `*DATE`, and the routed databases keep no stored
pin-access analysis, so a rebuild gives the same bytes. Integration is
described in `doc/integration.rst` and the grid in `doc/power_grid.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `rfmt` |
| `tb/` | top-level bench (`rfmt_tb`), unit benches, macro models |
| `model/` | Python reference model and the vector generator |
| `tests/` | generated vectors, conversion check, four-state check, flow, scan and view checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `kit/` | seven-metal platform set-up and its check |
| `flow/` | flow settings and the project's hooks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration, power grid, design review |
| `views/` | hand-off views of release 1.3 (generated by `make eco-views`), and of release 1.2 under `views/release-1.2/` |
| `eco/` | the NaN patch and the ECO stages |
| `release/` | manifest generator and the manifests of releases 1.3 and 1.2 |
| `runs/` | run table, run records and pictures |

## Closed and open

Closed in runs flow-18 and signoff-05 (whole run, one call): setup and hold in
both modes at every corner; slew and capacitance (the one slew miss of run
signoff-03, a buffer into 125 dispatcher inputs, is gone since the flow bounds
fan-out at 32 and repairs with a 20% slew margin: worst 0.264 ns at SS); the
`rtl` check (run `rtl-01`: synthesis without FSM recoding); clock insertion,
skew and clock-pin slew (clock tree attempt 4: an own trunk and H-tree to 16
taps with the clock gates cloned at the taps); gate-level simulation from
random starts; equivalence, crossings, structure, parasitics, placement,
macros, grid, routing, DRC and LVS; power and static drop; the committed views
(`rebuilt`); the record (`runs/signoff.csv`, written by run signoff-05); the
lock; the scan shift, grid share, SLVT share, GDS layer and hand-off view
checks. A partly sampled `hresetn` (design review R17) is shown by a unit
bench over every subset of the transfer's flops (run bench-03). Two clean builds give the same bytes for all 16 hand-off files, the routed
database included (run flow-20). The flow's timing now omits the reset-bypass path from `core_rst_n`
to the stream handshakes, which neither sign-off mode has.

The ECO (run eco-01, sign-off run signoff-08): the routed ECO now routes
clean inside `make signoff`. The earlier DRT-1231 stops (runs flow-09,
flow-13, flow-17) came from routed pins with M2 shapes, such as the scan
flop's scan-enable pin, that their wire meets in another global-route cell
than the pin's access points; the router's windows then split the two. The
ECO clears those nets' wires before its detailed route.

Open (`signoff/pending`, run records in `runs/`):

- The ECO reroutes 2,569 nets for a change that touches 22: the access-point
  analysis (`eco/rfmt_eco_access.py`) clears 2,641 nets, more than the router
  needs, since it reads only each pin's preferred access point. The goal in
  `signoff/rfmt_eco.toml` bounds the figure at 2,700.
- The block has no spare cells, so a change after masks cannot be
  metal-only (see the specification, "Engineering change orders").
- `make signoff` as a whole (release 1.2 from a clean checkout, then the ECO)
  has not run in one call. Release 1.2's part is unchanged since runs flow-20
  and signoff-07. The ECO's part, `make signoff-eco`, ran in a clean clone
  with run flow-20's build copied in, and its final database, GDS and
  netlist came out byte for byte those of `release/manifest.rst`, its views
  equal the committed ones, and its sign-off passed 30 checks with the
  figures of run signoff-08, failing only `record` because that commit
  predates the ECO's rows in `runs/signoff.csv` (run release-04). Its project
  scripts were not run to the end.
- The floorplan check (`make flow-check`) runs on release 1.2's placed
  database only. The ECO's final database has no channel blockages, and
  `frozen` holds the ECO to the base's floorplan.
- Size: 87,561 routed standard cells against the plan's 52,000 (row
  `placed_cells`); with NUM_LANES = 2, the smallest count accepted, one numeric
  lane costs about 26,000 cells.
- The flow's own vectorless drop estimate at SS reads 8.0% and 7.7%, while
  sign-off's drop on the workload is 2.0% and 1.9%. Run flow-15 found where it
  builds up and a grid that reads 1.97% on that estimate; it is not adopted.
- One mutant survives (a parser band bit, shown equivalent in
  `tb/README.rst`); the bars pass.
- The reset assertion path from `core_rst_n` to `csv_tvalid` and
  `col_tready` runs through clear arcs, which static timing does not
  propagate, so it is untimed (see `doc/integration.rst`).

## Release 1.3

Release 1.3 is commit eb50716 (local tag `v1.3`), the ECO of release 1.2.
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
- `views/` and `release/manifest.rst` now hold the ECO's hand-off files;
  release 1.2's are in `views/release-1.2/` and `release/manifest-1.2.rst`.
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
