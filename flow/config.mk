# Seram-RFMT flow settings

RFMT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export RFMT_FLOW := $(RFMT_ROOT)/flow
RFMT_KIT := $(RFMT_ROOT)/build/kit/asap7_7m

# Design
export DESIGN_NAME = rfmt
export DESIGN_NICKNAME = rfmt
export PLATFORM = asap7
export PLATFORM_DIR = $(RFMT_KIT)
NUM_LANES ?= 2
export VERILOG_TOP_PARAMS = NUM_LANES $(NUM_LANES)
export VERILOG_FILES ?= $(RFMT_ROOT)/rtl/rfmt_pkg.sv \
	$(filter-out %/rfmt_pkg.sv,$(sort $(wildcard $(RFMT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(RFMT_FLOW)/rfmt_flow.sdc
export RFMT_SDC = $(SDC_FILE)

# Memories
export ADDITIONAL_LEFS = $(RFMT_KIT)/lef/fakeram_256x64.lef \
	$(RFMT_KIT)/lef/fakeregfile_64x64.lef \
	$(RFMT_KIT)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(RFMT_KIT)/lib/NLDM/fakeram_256x64.lib \
	$(RFMT_KIT)/lib/NLDM/fakeregfile_64x64.lib \
	$(RFMT_KIT)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(RFMT_FLOW)/rfmt_synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ABC_AREA = 0

# Floorplan
export PRE_FLOORPLAN_TCL = $(RFMT_FLOW)/rfmt_floorplan.tcl
export POST_FLOORPLAN_TCL = $(RFMT_FLOW)/rfmt_floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(RFMT_FLOW)/rfmt_macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(RFMT_FLOW)/rfmt_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export SKIP_REPORT_METRICS = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(RFMT_FLOW)/rfmt_scan_stitch.tcl
export POST_RESIZE_TCL = $(RFMT_FLOW)/rfmt_place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(RFMT_FLOW)/rfmt_place_report.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(RFMT_FLOW)/rfmt_cts_pre.tcl
export POST_CTS_TCL = $(RFMT_FLOW)/rfmt_cts_post.tcl
# core_clk is built by rfmt_cts_htree.tcl in the pre hook. The tree builder gets only the hclk
# nets: without -clk_nets it would buffer the H-tree again.
export CTS_ARGS = -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none \
	-root_buf BUFx16f_ASAP7_75t_SL \
	-buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
	-clk_nets {hclk u_regs.snap_clk u_regs.rdata_clk}
export MIN_CLK_ROUTING_LAYER = M5

# Global routing, with slew, capacitance and fan-out repair on its parasitics
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(RFMT_FLOW)/rfmt_grt_pre.tcl
# The slow net of run flow-16 passed the repair on estimated parasitics with 10% margin and read 0.3319
# against 0.32 ns once extracted (run signoff-03): the estimate was at least 13% low there. 20% covers it.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Fill
export PRE_FILLCELL_TCL = $(RFMT_FLOW)/rfmt_fill_pre.tcl
