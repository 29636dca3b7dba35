include = "signoff/rfmt.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/rfmt/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rfmt/base/6_final.odb"
gds = "build/flow/results/asap7/rfmt/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfmt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfmt_shift.sdc"]

# kit macros with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# the specification's assumed memory power, added to each macro instance
[power]
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

# Clock-domain crossings (specification, "Register file" and "Reset")
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req_q", "u_regs.cfg_ack", "u_regs.snap_req", "u_regs.snap_ack_q"]
reason = "request and acknowledge of the two four-phase handshakes: configuration from hclk to core_clk, statistics snapshot from core_clk to hclk; each goes through a two-stage rfmt_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_hold_q"]
reason = "configuration holding register, loaded in hclk only while the handshake is idle and taken in core_clk one cycle after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snap_hold"]
reason = "statistics holding register, loaded in core_clk only while the handshake is idle and taken in hclk when the synchronised request rises"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the two-stage u_core_reset_sync; the shift mode bypasses the synchroniser and times core_rst_n as an input"

# Inputs that the register file does not need (interface, "Register map")
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word-aligned 32-bit words, so haddr[1:0] select nothing; htrans[0] tells SEQ from NONSEQ and BUSY from IDLE, which the slave treats alike; every writable field (CTRL, DELIM and ERROR.DROP) lies in hwdata[7:0]"

# Hand-off views, committed under views/ and rebuilt by make views
[[rebuilt]]
committed = "views/rfmt_*.sdc"
built = "build/views/sdc/rfmt_*.sdc"

[[rebuilt]]
committed = "views/rfmt.lef"
built = "build/views/lef/rfmt.lef"

[[rebuilt]]
committed = "views/rfmt_*.lib"
built = "build/views/lib/rfmt_*.lib"

# Plant ERROR.DROP armed before the first snapshot after hresetn
[[fault]]
name = "drop_reference"
patch = "tests/faults/drop_reference.patch"
fails = "bench:run/test=malformed"
