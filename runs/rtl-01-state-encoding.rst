RTL 01: the last register of the rtl check
===========================================

Run ``signoff-02`` left one register of 15,128 open in the ``rtl`` check:
``u_writer.col_tready``, the writer's ready register. The check's notes said
that every difference came through two flops of the final netlist with no
partner in the RTL, ``_143836_`` and ``_143837_``.

Cause
-----

Both flops carry the source attribute ``rtl/rfmt_writer_parse.sv:280.3``, the
writer parser's position registers (``phase``, ``null_index``, ``column``,
``band``, ``heap_index``). The synthesized netlist of run ``flow-10`` held
``u_writer.u_parse.phase[1]`` to ``phase[4]``, although ``phase`` is three bits
wide in the RTL: Yosys's FSM pass, run inside ``synth`` on the flattened
design, had recoded the parser's state register from three binary bits to six
one-hot flops. Four kept the register's name with new bit numbers and two
lost their names. The ready register's next state depends on the parser's
``header_next`` and ``final_next``, so it could not be paired. On the parser
alone (``read_slang``, ``proc``, ``opt``, ``fsm_detect``) no FSM is found; the
recoding happens only in the flattened design.

Fix
---

Synthesis runs with ``-nofsm`` (``flow/rfmt_synth.tcl``, commit d76e8ac), so
every state register keeps the RTL's encoding and names. The RTL is unchanged.

Check
-----

Synthesis of commit d76e8ac (``make final FLOW_CORES=14`` in a clean clone,
the synthesis stage of run ``flow-16``): 83,636 cells (82,494 in run
``flow-10``), ``u_writer.u_parse.phase[0]`` to ``phase[2]`` as in the RTL, and
no unnamed flop whose data input comes from an unnamed net.

The ``rtl`` check then ran on that synthesized netlist, with a scratch copy of
``signoff/rfmt.toml`` that differs only in ``files.odb`` (the flow's
``1_synth.odb``), on one core::

    signoff run build/rtl_synth.toml --only rtl -j 1 --out ...
    PASS  rtl          6 of 6 items passed, 320 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2],
                  scan_out[3], scan_out[4] and 11 more

This is the synthesized netlist, not the routed one; the check on the routed
database is part of the whole sign-off run on run ``flow-16``.
