# Seram-RFMT functional ECO on the routed database

# Included ahead of the flow and patch files, so prerequisites name their paths in full
ECO_DIR := build/eco
ECO_STAMP := $(ECO_DIR)/src/.applied
ECO_KIT_STAMP := build/kit/asap7_7m/.stamp
ECO_BASE := $(CURDIR)/build/flow/results/asap7/rfmt/base
ECO_SYNTH_RESULTS := $(CURDIR)/build/flow/results/asap7/rfmt/eco_synth
ECO_RESULTS := $(CURDIR)/build/flow/results/asap7/rfmt/eco
ECO_SYNTH := $(ECO_SYNTH_RESULTS)/1_2_yosys.v
ECO_PATCH := $(ECO_DIR)/patch.txt
ECO_ROUTE_THREADS ?= $(FLOW_CORES)
ECO_LEFS = $(FLOW_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(FLOW_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(FLOW_KIT)/lef/fakeram_256x64.lef \
	$(FLOW_KIT)/lef/fakeregfile_64x64.lef $(FLOW_KIT)/lef/fakeregfile_128x64.lef
ECO_LIBS = $(filter-out %RVT% %SRAM% %FAKE%,$(wildcard $(FLOW_KIT)/lib/NLDM/*_TT_*.lib*))
FLOW_ECO = $(ORFS) FLOW_VARIANT=eco

.PHONY: eco eco-synth eco-cones eco-apply eco-route eco-final eco-image eco-views check-eco-cones-bad

eco: eco-final

# Synthesize the patched copy with the frozen synthesis script
eco-synth: $(ECO_SYNTH)
$(ECO_SYNTH): $(ECO_STAMP) $(ECO_KIT_STAMP) flow/rfmt_synth.tcl flow/config.mk
	$(ORFS) FLOW_VARIANT=eco_synth \
		VERILOG_FILES="$(abspath $(NAN_SRC))/rtl/rfmt_pkg.sv $$(ls $(abspath $(NAN_SRC))/rtl/*.sv | grep -v rfmt_pkg.sv | LC_ALL=C sort | tr '\n' ' ')" \
		synth

# Find the registers whose next state changes and the cells of their new cones
eco-cones: $(ECO_PATCH)
$(ECO_PATCH): $(ECO_SYNTH) $(ECO_BASE)/1_2_yosys.v eco/rfmt_eco_cones.py
	@mkdir -p $(ECO_DIR)
	$(PYTHON) eco/rfmt_eco_cones.py --base $(FLOW_RESULTS)/1_2_yosys.v --eco $(ECO_SYNTH) \
		--lef $(ECO_LEFS) --lib $(ECO_LIBS) --out $@ --report $(ECO_DIR)/cones.txt

# Copy the cones into the routed base database, sweep the dead gates and place the new cells
eco-apply: $(ECO_RESULTS)/6_0_eco_placed.odb
$(ECO_RESULTS)/6_0_eco_placed.odb: $(ECO_PATCH) $(ECO_BASE)/6_final.odb eco/rfmt_eco_apply.tcl
	mkdir -p $(ECO_RESULTS)
	$(FLOW_ECO) run RUN_SCRIPT=$(CURDIR)/eco/rfmt_eco_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_apply \
		RFMT_ECO_BASE=$(FLOW_RESULTS)/6_final.odb RFMT_ECO_PATCH=$(abspath $(ECO_PATCH))

# Clear the wires that meet a pin away from its access points, then route and fill
eco-route: $(ECO_RESULTS)/6_1_fill.odb
$(ECO_RESULTS)/6_0_eco_prepared.odb: $(ECO_RESULTS)/6_0_eco_placed.odb eco/rfmt_eco_access.py
	openroad -no_init -no_splash -exit -python eco/rfmt_eco_access.py --threads $(ECO_ROUTE_THREADS) \
		$< $@ --keep $(ECO_RESULTS)/6_0_eco_nets.txt --report $(ECO_RESULTS)/6_0_eco_cleared.txt \
		2>&1 | tee $(FLOW_WORK)/logs/asap7/rfmt/eco/6_0_eco_access.log; test $${PIPESTATUS[0]} -eq 0
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_eco_prepared.odb eco/rfmt_eco_route.tcl
	$(FLOW_ECO) NUM_CORES=$(ECO_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/eco/rfmt_eco_route.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_route RFMT_ECO_BASE=$(FLOW_RESULTS)/6_final.odb

# Final report, netlist, parasitics and GDS of the ECO, with the same finishing steps as the base
eco-final: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(FLOW_ECO) do-6_report do-gds
	$(PYTHON) flow/rfmt_gds_dates.py $(ECO_RESULTS)/6_final.gds
	openroad -no_init -no_splash -exit -python flow/rfmt_odb_access.py $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory eco-image

eco-image:
	klayout -zz -rd def_file=$(ECO_RESULTS)/6_final.def -rd lefs="$(FLOW_LEFS)" \
		-rd png=$(FLOW_WORK)/rfmt_eco_final.png -rd width=800 -r flow/rfmt_layout_image.py

# Hand-off views of the ECO database
eco-views:
	$(MAKE) --no-print-directory views VIEWS_ODB=$(ECO_RESULTS)/6_final.odb VIEWS_DIR=$(ECO_DIR)/views

# The cone search on two equal netlists, which must stop on finding no change
ECO_CONES_BAD_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
check-eco-cones-bad: $(ECO_KIT_STAMP)
	@mkdir -p $(ECO_DIR)/bad
	@set -o pipefail; if $(PYTHON) eco/rfmt_eco_cones.py --base $(ECO_CONES_BAD_NETLIST) --eco $(ECO_CONES_BAD_NETLIST) \
	    --lef $(ECO_LEFS) --lib $(ECO_LIBS) --out $(ECO_DIR)/bad/patch.txt --report $(ECO_DIR)/bad/cones.txt \
	    2>&1 | tee $(ECO_DIR)/bad/cones.log; then \
	  echo "check-eco-cones-bad: FAIL, the search passed two equal netlists"; exit 1; \
	fi
	@grep -q 'no endpoint changes' $(ECO_DIR)/bad/cones.log
	@echo "check-eco-cones-bad: PASS, the search stopped on two equal netlists"
