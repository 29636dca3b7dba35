# Seram-RFMT hand-off views

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
VIEWS_ODB ?= build/flow/results/asap7/rfmt/base/6_final.odb
VIEWS_GDS ?= $(basename $(VIEWS_ODB)).gds
VIEWS_DIR ?= build/views
VIEWS_TIMEOUT ?= 3600
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_OPENROAD = timeout $(VIEWS_TIMEOUT) openroad -no_init -no_splash -exit -threads 1

VIEWS_NETLIST := $(VIEWS_DIR)/netlist/rfmt.v
VIEWS_NETLIST_PG := $(VIEWS_DIR)/netlist/rfmt_pg.v
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/rfmt_$(corner).spef)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/rfmt_$(mode).sdc)
VIEWS_BOUNDARY_SDC := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/sdc/rfmt_func_$(corner).sdc)
VIEWS_LEF := $(VIEWS_DIR)/lef/rfmt.lef
VIEWS_LIB := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/rfmt_$(corner).lib)
VIEWS_LOGS := $(VIEWS_DIR)/logs

# Kit settings as the flow sees them
views_flow = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(VIEWS_DIR))/flow \
	print-$(1) | sed -n 's/^$(1): //p')
VIEWS_ENV = RFMT_VIEWS_ODB=$(VIEWS_ODB) \
	RFMT_VIEWS_PLATFORM_TCL="$(call views_flow,PLATFORM_TCL)" \
	RFMT_VIEWS_LIBS_SS="$(call views_flow,SLOW_LIB_FILES)" \
	RFMT_VIEWS_LIBS_TT="$(call views_flow,TC_NLDM_LIB_FILES) $(call views_flow,ADDITIONAL_LIBS)" \
	RFMT_VIEWS_LIBS_FF="$(call views_flow,FAST_LIB_FILES)" \
	RFMT_VIEWS_SPEF_SS=$(VIEWS_DIR)/spef/rfmt_SS.spef \
	RFMT_VIEWS_SPEF_TT=$(VIEWS_DIR)/spef/rfmt_TT.spef \
	RFMT_VIEWS_SPEF_FF=$(VIEWS_DIR)/spef/rfmt_FF.spef

.PHONY: views views-netlist views-spef views-sdc views-lef views-lib check-views check-views-bad manifest compare-manifests

views: $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LEF) $(VIEWS_LIB) $(VIEWS_BOUNDARY_SDC)
	@echo "views: $(VIEWS_DIR) from $(VIEWS_ODB)"

views-netlist: $(VIEWS_NETLIST)
views-spef: $(VIEWS_SPEF)
views-sdc: $(VIEWS_SDC)
views-lef: $(VIEWS_LEF)
views-lib: $(VIEWS_LIB)

# Netlists with and without supply pins
$(VIEWS_NETLIST) $(VIEWS_NETLIST_PG) &: $(VIEWS_ODB) flow/rfmt_views_netlist.tcl flow/rfmt_views_load.tcl
	@mkdir -p $(@D) $(VIEWS_LOGS)
	@echo "views: netlists from $(VIEWS_ODB)"
	@RFMT_VIEWS_ODB=$(VIEWS_ODB) RFMT_VIEWS_NETLIST=$(VIEWS_NETLIST) RFMT_VIEWS_NETLIST_PG=$(VIEWS_NETLIST_PG) \
	  $(VIEWS_OPENROAD) flow/rfmt_views_netlist.tcl > $(VIEWS_LOGS)/netlist.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/netlist.log; exit 1; }
	@grep '^rfmt_views:' $(VIEWS_LOGS)/netlist.log

# Parasitics, one session a corner. Extraction leaves a capacitance summary in its working
# folder, so it runs in a folder of its own.
$(VIEWS_SPEF): $(VIEWS_DIR)/spef/rfmt_%.spef: $(VIEWS_ODB) flow/rfmt_views_spef.tcl flow/rfmt_views_load.tcl
	@mkdir -p $(@D) $(VIEWS_LOGS) $(VIEWS_DIR)/extract/$*
	@echo "views: parasitics at $*"
	@cd $(VIEWS_DIR)/extract/$* && RFMT_VIEWS_ODB=$(abspath $(VIEWS_ODB)) RFMT_VIEWS_CORNER=$* \
	  RFMT_VIEWS_RULES=$(call views_flow,RCX_RULES) RFMT_VIEWS_SPEF=$(abspath $@) \
	  $(VIEWS_OPENROAD) $(CURDIR)/flow/rfmt_views_spef.tcl > $(abspath $(VIEWS_LOGS))/spef_$*.log 2>&1 \
	  || { tail -20 $(abspath $(VIEWS_LOGS))/spef_$*.log; exit 1; }
	@grep '^rfmt_views:' $(VIEWS_LOGS)/spef_$*.log

# Mode constraints, resolved with the slow and fast corners and their parasitics loaded
$(VIEWS_SDC): $(VIEWS_DIR)/sdc/rfmt_%.sdc: constraints/rfmt_%.sdc constraints/rfmt_common.tcl \
		$(VIEWS_DIR)/spef/rfmt_SS.spef $(VIEWS_DIR)/spef/rfmt_FF.spef flow/rfmt_views_sdc.tcl flow/rfmt_views_load.tcl
	@mkdir -p $(@D) $(VIEWS_LOGS)
	@echo "views: $* constraints"
	@$(VIEWS_ENV) RFMT_VIEWS_CORNERS="SS FF" RFMT_VIEWS_MODE_SDC=$< RFMT_VIEWS_SDC=$@ \
	  $(VIEWS_OPENROAD) flow/rfmt_views_sdc.tcl > $(VIEWS_LOGS)/sdc_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/sdc_$*.log; exit 1; }
	@grep '^rfmt_views:' $(VIEWS_LOGS)/sdc_$*.log

# Abstract with pins, obstructions and the supply pins on the M7 straps
$(VIEWS_LEF): $(VIEWS_ODB) flow/rfmt_views_lef.tcl flow/rfmt_views_load.tcl
	@mkdir -p $(@D) $(VIEWS_LOGS)
	@echo "views: abstract"
	@RFMT_VIEWS_ODB=$(VIEWS_ODB) RFMT_VIEWS_LEF=$@ \
	  $(VIEWS_OPENROAD) flow/rfmt_views_lef.tcl > $(VIEWS_LOGS)/lef.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/lef.log; exit 1; }
	@grep '^rfmt_views:' $(VIEWS_LOGS)/lef.log

# Functional constraints without set_driving_cell, for the timing models
$(VIEWS_DIR)/model/rfmt_func.sdc: $(VIEWS_DIR)/sdc/rfmt_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Timing model and budgets at the block's pins, one session a corner
$(VIEWS_DIR)/lib/rfmt_%.lib $(VIEWS_DIR)/sdc/rfmt_func_%.sdc: $(VIEWS_DIR)/spef/rfmt_%.spef \
		$(VIEWS_DIR)/model/rfmt_func.sdc flow/rfmt_views_model.tcl flow/rfmt_views_load.tcl
	@mkdir -p $(VIEWS_DIR)/lib $(VIEWS_LOGS)
	@echo "views: timing model and budgets at $*"
	@$(VIEWS_ENV) RFMT_VIEWS_CORNER=$* RFMT_VIEWS_MODEL_SDC=$(VIEWS_DIR)/model/rfmt_func.sdc \
	  RFMT_VIEWS_LIB=$(VIEWS_DIR)/lib/rfmt_$*.lib RFMT_VIEWS_BOUNDARY_SDC=$(VIEWS_DIR)/sdc/rfmt_func_$*.sdc \
	  $(VIEWS_OPENROAD) flow/rfmt_views_model.tcl > $(VIEWS_LOGS)/model_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/model_$*.log; exit 1; }
	@grep '^rfmt_views:' $(VIEWS_LOGS)/model_$*.log

# Usability in a parent: the abstract and each timing model linked under a small top and timed
# against the block's budgets, one session a corner. Point the VIEWS_CHECK_ variables at views/
# to check the committed copies.
VIEWS_CHECK_CORNERS ?= $(VIEWS_CORNERS)
VIEWS_CHECK_LEF ?= $(VIEWS_LEF)
VIEWS_CHECK_LIBS ?= $(VIEWS_DIR)/lib
VIEWS_CHECK_SDCS ?= $(VIEWS_DIR)/sdc
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/check
# Inputs that the register file does not read, as listed in the sign-off configuration
VIEWS_UNREAD := ahb_haddr[0] ahb_haddr[1] ahb_htrans[0] $(foreach bit,$(shell seq 8 31),ahb_hwdata[$(bit)])
check-views:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	for corner in $(VIEWS_CHECK_CORNERS); do \
	  RFMT_CHECK_CORNER=$$corner RFMT_CHECK_TECH_LEF=$(call views_flow,TECH_LEF) RFMT_CHECK_LEF=$(VIEWS_CHECK_LEF) \
	  RFMT_CHECK_LIB=$(VIEWS_CHECK_LIBS)/rfmt_$$corner.lib RFMT_CHECK_SDC=$(VIEWS_CHECK_SDCS)/rfmt_func_$$corner.sdc \
	  RFMT_CHECK_PARENT=tests/views/rfmt_parent.v RFMT_CHECK_UNTIMED="$(VIEWS_UNREAD)" \
	    $(VIEWS_OPENROAD) tests/views/check_views.tcl > $(VIEWS_CHECK_DIR)/$$corner.log 2>&1; \
	  grep -E '^(ok  |MISS|check_views)' $(VIEWS_CHECK_DIR)/$$corner.log; \
	  grep -q '^check_views: PASS' $(VIEWS_CHECK_DIR)/$$corner.log || status=1; \
	done; \
	echo "check-views: $$( [ $$status = 0 ] && echo PASS || echo FAIL ) at $(VIEWS_CHECK_CORNERS), logs in $(VIEWS_CHECK_DIR)"; \
	exit $$status

# The same at SS with the model missing, with an output pin removed, and with an input's arcs dropped
VIEWS_BAD := $(VIEWS_DIR)/bad
check-views-bad:
	@mkdir -p $(VIEWS_BAD)/missing $(VIEWS_BAD)/pin $(VIEWS_BAD)/arcs
	@rm -f $(VIEWS_BAD)/missing/rfmt_SS.lib
	$(PYTHON) tests/views/make_bad_lib.py drop-pin csv_tvalid $(VIEWS_DIR)/lib/rfmt_SS.lib $(VIEWS_BAD)/pin/rfmt_SS.lib
	$(PYTHON) tests/views/make_bad_lib.py drop-arcs col_tvalid $(VIEWS_DIR)/lib/rfmt_SS.lib $(VIEWS_BAD)/arcs/rfmt_SS.lib
	@for damage in missing pin arcs; do \
	  if $(MAKE) --no-print-directory check-views VIEWS_CHECK_CORNERS=SS VIEWS_CHECK_LIBS=$(VIEWS_BAD)/$$damage \
	      VIEWS_CHECK_DIR=$(VIEWS_BAD)/$$damage; then \
	    echo "check-views-bad: FAIL, the check passed the $$damage case"; exit 1; \
	  fi; \
	done
	@grep -q '^MISS lib view .* is missing' $(VIEWS_BAD)/missing/SS.log
	@grep -q '^MISS timing model pins differ from the block.s ports: 1 missing {csv_tvalid}' $(VIEWS_BAD)/pin/SS.log
	@grep -q '^MISS ports without a timed path (1): {col_tvalid}' $(VIEWS_BAD)/arcs/SS.log
	@echo "check-views-bad: PASS, the check failed on the missing model, the removed pin and the dropped arcs"

# Release manifest of the hand-off files
MANIFEST_RUN ?=
MANIFEST_OUT ?= release/manifest.rst
MANIFEST_FILES = "database=$(VIEWS_ODB)" "layout=$(VIEWS_GDS)" \
	"netlist=$(VIEWS_NETLIST)" "netlist with supply pins=$(VIEWS_NETLIST_PG)" \
	$(foreach corner,$(VIEWS_CORNERS),"parasitics $(corner)=$(VIEWS_DIR)/spef/rfmt_$(corner).spef") \
	$(foreach mode,$(VIEWS_MODES),"constraints $(mode)=$(VIEWS_DIR)/sdc/rfmt_$(mode).sdc") \
	$(foreach corner,$(VIEWS_CORNERS),"budgets $(corner)=$(VIEWS_DIR)/sdc/rfmt_func_$(corner).sdc") \
	"abstract=$(VIEWS_LEF)" \
	$(foreach corner,$(VIEWS_CORNERS),"timing model $(corner)=$(VIEWS_DIR)/lib/rfmt_$(corner).lib")
manifest:
	$(PYTHON) release/make_manifest.py --run "$(MANIFEST_RUN)" --out $(MANIFEST_OUT) $(MANIFEST_FILES)

# Compare the hand-off files of two manifests, for example of two builds of one commit
MANIFEST_FIRST ?= release/manifest.rst
MANIFEST_SECOND ?=
compare-manifests:
	$(PYTHON) release/compare_manifests.py $(MANIFEST_FIRST) $(MANIFEST_SECOND)
