# Seram-RFMT physical flow

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
FLOW_CORES ?= 8
NUM_LANES ?= 2
FLOW_WORK := $(CURDIR)/build/flow
FLOW_KIT := build/kit/asap7_7m
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/rfmt/base

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 and DFFLQx4 have no scan twin. SDF* and ICG* stay usable, so that repair can size the scan flops and clock gates.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) \
	NUM_LANES=$(NUM_LANES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: kit synth floorplan place-db place place-image final-image place-timing cts route final flow-ci flow-check

# Seven-metal platform
kit: $(FLOW_KIT)/.stamp

$(FLOW_KIT)/.stamp: kit/make_kit.py kit/check_kit.py
	$(PYTHON) kit/make_kit.py $(FLOW_HOME)/platforms/asap7 $(FLOW_KIT)
	$(PYTHON) kit/check_kit.py $(FLOW_KIT)
	touch $@

# Stages
synth: kit
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place-db: floorplan
	$(ORFS) place

place: place-db
	$(MAKE) --no-print-directory place-image place-timing

# Layout pictures of the placed and the routed design
FLOW_LEFS := $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef \
	$(FLOW_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(FLOW_KIT)/lef/fakeram_256x64.lef \
	$(FLOW_KIT)/lef/fakeregfile_64x64.lef \
	$(FLOW_KIT)/lef/fakeregfile_128x64.lef
place-image:
	klayout -zz -rd def_file=$(FLOW_RESULTS)/3_place.def -rd lefs="$(FLOW_LEFS)" \
		-rd png=$(FLOW_WORK)/rfmt_place.png -rd width=800 -r flow/rfmt_layout_image.py

final-image:
	klayout -zz -rd def_file=$(FLOW_RESULTS)/6_final.def -rd lefs="$(FLOW_LEFS)" \
		-rd png=$(FLOW_WORK)/rfmt_final.png -rd width=800 -r flow/rfmt_layout_image.py

# Placed timing in the functional mode
place-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rfmt_timing_report.tcl RUN_LOG_NAME_STEM=3_rfmt_timing \
		RFMT_TIMING_STAGE=3_place

cts: place-db
	$(ORFS) cts

route: cts
	$(ORFS) route

# The flow's stream-out dates the GDS headers. Clear the dates of the final layout, so that two
# builds of the same database give the same file. The final database keeps no stored pin-access
# analysis, whose grouping the threaded analysis does not repeat (flow/rfmt_odb_access.py).
final: route
	$(ORFS) finish
	$(PYTHON) flow/rfmt_gds_dates.py $(FLOW_RESULTS)/6_final.gds
	openroad -no_init -no_splash -exit -python flow/rfmt_odb_access.py $(FLOW_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory final-image

# Continuous integration, through global placement. It runs as its own variant without
# timing-driven placement, since its checks are structural and that placement takes most of the time.
FLOW_CI_RESULTS := $(FLOW_WORK)/results/asap7/rfmt/ci
FLOW_CI := $(ORFS) FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0
flow-ci: kit
	$(FLOW_CI) $(FLOW_CI_RESULTS)/3_3_place_gp.odb
	$(FLOW_CI) run RUN_SCRIPT=$(CURDIR)/flow/rfmt_ci_check.tcl RUN_LOG_NAME_STEM=ci_check \
		RFMT_CHECK_ODB=$(FLOW_CI_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory flow-check FLOW_CHECK_ODB=$(FLOW_CI_RESULTS)/3_3_place_gp.odb

# Project check of the floorplan and scan targets
FLOW_CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb
flow-check:
	openroad -no_init -no_splash -exit -python tests/flow/check_floorplan.py \
		$(FLOW_CHECK_ODB) flow/config.mk
