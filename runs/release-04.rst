Run release-04: release 1.3, the ECO configuration with --release
=================================================================

``signoff run signoff/rfmt_eco.toml --release`` ran on commit eb50716 in
the build of run flow-20 with the ECO database of run eco-01, the ECO's
views of run signoff-08 committed under ``views/`` and ``runs/signoff.csv``
as recorded by run signoff-08.

It ended in **SIGNOFF PASS** in 2,788 s, on a machine shared with a CI
rehearsal and the ECO's rebuild in a clean clone::

   PASS  frozen       7 of 7 items passed, 829 s
   PASS  mutants      2 of 2 items passed, 852 s
   PASS  ir           2 of 2 items passed, 2788 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rfmt_eco: 31 passed; not applicable: antenna, levels, faults

Every figure equals run signoff-08 (``record`` passes 18 of 18 against the
rows of ``rfmt_eco`` in ``runs/signoff.csv``). A first start of this run was
stopped by mistake after its first two checks, together with a CI
rehearsal that shared its process group, and was started again.

Rebuild of the ECO
------------------

``make signoff-eco FLOW_CORES=12`` in a clean clone of commit 02fd3af, with
release 1.2's build of run flow-20 copied in, rebuilt the ECO from the patch:
the same synthesized cells, the same patch file, the same placed database
(SHA-256 e9bcf54a...), the same 2,641 cleared nets and the same route (11,473,
1,093, 552, 33, 3, 3 and 0 violations in its passes, 3,009 s on a loaded
machine). Its routed and filled database ``6_1_fill.odb`` has the same
SHA-256 as run eco-01's (062e6713...), and after ``make eco-final`` so do the
final database (3cf18176...), the GDS (c10ec71e...) and the netlist of the
views (74610d25...), as listed in ``release/manifest.rst``. The clone's views
equal the committed ones (``rebuilt`` 9 of 9), and its whole ``signoff run
signoff/rfmt_eco.toml`` passed 30 checks with every figure equal to run
signoff-08. Its one failure was ``record``, since the clone's commit 02fd3af
predates the rows of ``rfmt_eco`` in ``runs/signoff.csv``::

   error run: runs/signoff.csv has no row for rfmt_eco: run once with --record, and commit it
   SIGNOFF FAIL rfmt_eco (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The clone's project scripts on the ECO were stopped unfinished at the end of
the session and are not recorded.

Worst paths of the signed-off ECO database
------------------------------------------

The table gives the worst path of each mode at SS and FF, from the timing
reports of run signoff-08 (equal in this run). Times are in ps. Launch and
capture are the clock arrivals at the two registers' clock pins (capture
includes the next edge for setup). Data is the arrival at the endpoint.
Library is the endpoint's setup (negative) or hold time, and CRPR the clock
reconvergence pessimism that is given back.

=====  ======  =====  =====  ======  ======  =======  =======  =====  ===========================================================
Mode   Corner  Check  Slack  Launch  Data    Capture  Library  CRPR   Path
=====  ======  =====  =====  ======  ======  =======  =======  =====  ===========================================================
func   SS      setup  +30.1  277.5   1168.8  1231.4   -25.7    +23.2  ``u_dispatch.u_nulls.issue_buf`` to ``u_dispatch.u_feed.s1_string_null``
func   SS      hold   +35.3  235.1   296.2   275.2    +7.9     -30.2  ``csv_tdata[18]_q`` to ``u_packer.u_out.g_skid[0].data[7]``
func   FF      setup  +266.2 189.1   812.2   1129.6   -21.3    0      ``csv_tready`` (input, 500 ps budget) to ``u_packer.u_out.u_output_gate.u_icg_clone128/ENA``
func   FF      hold   +7.9   161.2   235.6   185.3    +50.0    -15.6  ``heap_wdata[43]`` to ``u_heap0.u_macro/wdata_in[43]``
shift  SS      setup  +816.1 0       158.8   max 1000 -25.1    0      ``u_regs.cfg_ack`` to ``u_regs.u_cfg_ack_sync.stage1_q``
shift  SS      hold   +35.3  235.1   296.2   275.2    +7.9     -30.2  as func SS hold
shift  FF      setup  +904.8 0       81.9    max 1000 -13.3    0      ``u_regs.cfg_ack`` to ``u_regs.u_cfg_ack_sync.stage1_q``
shift  FF      hold   +7.9   161.2   235.6   185.3    +50.0    -15.6  as func FF hold
=====  ======  =====  =====  ======  ======  =======  =======  =====  ===========================================================

Clock uncertainty is 30 ps for setup and 8 ps for hold in every row that
has a capture clock.

Where the time goes:

* func SS setup: the launch flop's clock arrives at 277.5 ps, through the
  trunk, the H-tree, a tap, a free-running buffer and a leaf. Its output
  (369 ps) passes an inverter and a chain of three placement buffers with
  fan-outs of 21, 29 and 14 (to 654 ps), and 13 logic gates of the
  dispatcher's string-null selection take the remaining 515 ps to 1,169 ps.
  The capture flop sits behind the feed stage's clock gate and is clocked
  46 ps earlier than the launch flop in the next period.
* func SS hold: an output register of the CSV stream feeds the packer's
  skid buffer directly (61 ps clock-to-output), with 40 ps of clock skew
  against it, which the 30 ps of reconvergence pessimism mostly returns.
* func FF setup: the ``csv_tready`` input with its 500 ps budget after the
  mean register clock reaches the enable of the output clock gate; the
  clock gate's capture clock is early, since it sits ahead of the leaf.
* func FF hold: a heap write-data flop drives the memory's data input
  through one inverter, 74 ps from its clock pin. The memory view's hold time
  of 50 ps decides this path.
* shift setup: the worst is the configuration handshake's crossing into
  ``hclk``, bounded by a 1.0 ns maximum delay (the crossing's constraint),
  not by the 10 ns shift clock. Shift hold equals functional hold, since
  both modes see the same clock tree at a corner.

The records of release 1.2 give no such table. Release 1.2's worst setup at
func SS was +29.1 ps and its worst hold at FF +8.7 ps (run signoff-07); the
ECO moves each by about 1 ps.
