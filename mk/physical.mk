# Seram-RFMT physical checks

FLOW_HOME ?= /opt/orfs/flow
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PHYSICAL_DIR := build/physical
PHYSICAL_RESULTS := build/flow/results/asap7/rfmt/base
PHYSICAL_TIMEOUT ?= 1800
OPENROAD_BATCH := timeout $(PHYSICAL_TIMEOUT) openroad -no_init -no_splash -exit

.PHONY: check-physical check-clock-tree check-gds-layers check-shares check-spef-ports check-spef-ports-bad \
	check-physical-bad check-clock-tree-bad check-gds-layers-bad check-gds-dates-bad check-odb-access-bad \
	check-shares-bad

check-physical: check-clock-tree check-gds-layers check-shares

check-physical-bad: check-clock-tree-bad check-gds-layers-bad check-gds-dates-bad check-odb-access-bad \
	check-shares-bad

# Liberty files of one corner, as the flow reads them
corner_libs = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/flow \
	print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

# Clock insertion and skew, one session per corner
CLOCK_ODB ?= $(PHYSICAL_RESULTS)/6_final.odb
CLOCK_SPEF ?= $(wildcard $(basename $(CLOCK_ODB)).spef)
CLOCK_CORNERS ?= slow fast
CLOCK_RC := build/kit/asap7_7m/setRC.tcl
CLOCK_LOGS = $(PHYSICAL_DIR)/clock/$(notdir $(basename $(CLOCK_ODB)))
check-clock-tree:
	@mkdir -p $(PHYSICAL_DIR)/clock
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  case $$corner in \
	    slow) libs="$(call corner_libs,SLOW)" ;; \
	    fast) libs="$(call corner_libs,FAST)" ;; \
	    *) libs="" ;; \
	  esac; \
	  RFMT_CLOCK_ODB=$(CLOCK_ODB) RFMT_CLOCK_SPEF="$(CLOCK_SPEF)" RFMT_CLOCK_CORNER=$$corner \
	  RFMT_CLOCK_LIBS="$$libs" RFMT_CLOCK_RC=$(CLOCK_RC) \
	    $(OPENROAD_BATCH) tests/flow/check_clock_tree.tcl > $(CLOCK_LOGS).$$corner.log 2>&1; \
	  grep -E '^(ok  |MISS|     |check_clock_tree)' $(CLOCK_LOGS).$$corner.log; \
	  grep -q '^check_clock_tree: PASS' $(CLOCK_LOGS).$$corner.log || status=1; \
	done; \
	echo "check-clock-tree: $$( [ $$status = 0 ] && echo PASS || echo FAIL ) at $(CLOCK_CORNERS), logs in $(CLOCK_LOGS).*.log"; \
	exit $$status

# The same on a copy with its fullest clock buffer weakened and a memory clock pin left off the tree
check-clock-tree-bad:
	@mkdir -p $(PHYSICAL_DIR)/bad
	$(OPENROAD_BATCH) -python tests/flow/make_bad_odb.py clock $(CLOCK_ODB) $(PHYSICAL_DIR)/bad/clock.odb
	@if $(MAKE) --no-print-directory check-clock-tree CLOCK_ODB=$(PHYSICAL_DIR)/bad/clock.odb \
	    CLOCK_SPEF="$(CLOCK_SPEF)"; then \
	  echo "check-clock-tree-bad: FAIL, the doctored tree passed"; exit 1; \
	fi
	@grep -q '^MISS every sink has a propagated arrival: 1 without' $(PHYSICAL_DIR)/clock/clock.slow.log
	@grep -q '^MISS core_clk skew' $(PHYSICAL_DIR)/clock/clock.slow.log
	@echo "check-clock-tree-bad: PASS, the doctored tree failed"

# Layers of the final layout
GDS ?= $(PHYSICAL_RESULTS)/6_final.gds
check-gds-layers:
	timeout $(PHYSICAL_TIMEOUT) $(KLAYOUT_PYTHON) tests/flow/check_gds_layers.py $(GDS)

# The same on small layouts, one with an M8 rectangle and one without shapes
check-gds-layers-bad:
	@mkdir -p $(PHYSICAL_DIR)/bad
	$(KLAYOUT_PYTHON) tests/flow/make_sample_gds.py $(PHYSICAL_DIR)/bad/sample.gds
	$(KLAYOUT_PYTHON) tests/flow/check_gds_layers.py $(PHYSICAL_DIR)/bad/sample.gds
	$(KLAYOUT_PYTHON) tests/flow/make_sample_gds.py --above-m7 $(PHYSICAL_DIR)/bad/sample_m8.gds
	@set -o pipefail; if $(KLAYOUT_PYTHON) tests/flow/check_gds_layers.py $(PHYSICAL_DIR)/bad/sample_m8.gds \
	    | tee $(PHYSICAL_DIR)/bad/sample_m8.log; then \
	  echo "check-gds-layers-bad: FAIL, the M8 rectangle passed"; exit 1; \
	fi
	@grep -q '^MISS nothing above M7: 80/0 M8' $(PHYSICAL_DIR)/bad/sample_m8.log
	$(KLAYOUT_PYTHON) tests/flow/make_sample_gds.py --empty $(PHYSICAL_DIR)/bad/sample_empty.gds
	@if $(KLAYOUT_PYTHON) tests/flow/check_gds_layers.py $(PHYSICAL_DIR)/bad/sample_empty.gds; then \
	  echo "check-gds-layers-bad: FAIL, the empty layout passed"; exit 1; \
	fi
	@echo "check-gds-layers-bad: PASS, the M8 rectangle and the empty layout failed"

# The GDS date step on small layouts: two writes of one layout, two seconds apart, differ before
# the step and are equal after it; the step stops on a file cut short and on one with bytes after its end
check-gds-dates-bad:
	@mkdir -p $(PHYSICAL_DIR)/bad
	$(KLAYOUT_PYTHON) tests/flow/make_sample_gds.py $(PHYSICAL_DIR)/bad/dates.gds
	sleep 2
	$(KLAYOUT_PYTHON) tests/flow/make_sample_gds.py $(PHYSICAL_DIR)/bad/dates_again.gds
	@if cmp -s $(PHYSICAL_DIR)/bad/dates.gds $(PHYSICAL_DIR)/bad/dates_again.gds; then \
	  echo "check-gds-dates-bad: FAIL, two writes two seconds apart carry the same dates"; exit 1; \
	fi
	$(PYTHON) flow/rfmt_gds_dates.py $(PHYSICAL_DIR)/bad/dates.gds
	$(PYTHON) flow/rfmt_gds_dates.py $(PHYSICAL_DIR)/bad/dates_again.gds
	cmp $(PHYSICAL_DIR)/bad/dates.gds $(PHYSICAL_DIR)/bad/dates_again.gds
	head -c -8 $(PHYSICAL_DIR)/bad/dates.gds > $(PHYSICAL_DIR)/bad/dates_short.gds
	@if $(PYTHON) flow/rfmt_gds_dates.py $(PHYSICAL_DIR)/bad/dates_short.gds; then \
	  echo "check-gds-dates-bad: FAIL, the file cut short passed"; exit 1; \
	fi
	{ cat $(PHYSICAL_DIR)/bad/dates.gds; printf 'tail'; } > $(PHYSICAL_DIR)/bad/dates_tail.gds
	@if $(PYTHON) flow/rfmt_gds_dates.py $(PHYSICAL_DIR)/bad/dates_tail.gds; then \
	  echo "check-gds-dates-bad: FAIL, the file with bytes after ENDLIB passed"; exit 1; \
	fi
	@echo "check-gds-dates-bad: PASS, two dated writes of one layout are equal after the step, and the step stopped on both damaged files"

# The step that removes the stored pin-access analysis from the final database: two small
# databases with the same access points in other groups and orders differ, and are equal after
# the step; the step stops on a database cut short and leaves it as it was.
ACCESS_LEF := build/kit/asap7_7m/lef
ACCESS_SAMPLE = $(OPENROAD_BATCH) -python tests/flow/make_access_odb.py \
	$(ACCESS_LEF)/asap7_tech_1x_201209.lef $(ACCESS_LEF)/asap7sc7p5t_28_L_1x_220121a.lef
check-odb-access-bad: kit
	@mkdir -p $(PHYSICAL_DIR)/bad
	$(ACCESS_SAMPLE) forward $(PHYSICAL_DIR)/bad/access_forward.odb
	$(ACCESS_SAMPLE) reverse $(PHYSICAL_DIR)/bad/access_reverse.odb
	@if cmp -s $(PHYSICAL_DIR)/bad/access_forward.odb $(PHYSICAL_DIR)/bad/access_reverse.odb; then \
	  echo "check-odb-access-bad: FAIL, the two orders gave the same database"; exit 1; \
	fi
	head -c 300000 $(PHYSICAL_DIR)/bad/access_forward.odb > $(PHYSICAL_DIR)/bad/access_short.odb
	cp $(PHYSICAL_DIR)/bad/access_short.odb $(PHYSICAL_DIR)/bad/access_short_copy.odb
	$(OPENROAD_BATCH) -python flow/rfmt_odb_access.py $(PHYSICAL_DIR)/bad/access_forward.odb
	$(OPENROAD_BATCH) -python flow/rfmt_odb_access.py $(PHYSICAL_DIR)/bad/access_reverse.odb
	cmp $(PHYSICAL_DIR)/bad/access_forward.odb $(PHYSICAL_DIR)/bad/access_reverse.odb
	@if $(OPENROAD_BATCH) -python flow/rfmt_odb_access.py $(PHYSICAL_DIR)/bad/access_short.odb \
	    > $(PHYSICAL_DIR)/bad/access_short.log 2>&1; then \
	  echo "check-odb-access-bad: FAIL, the database cut short passed"; exit 1; \
	fi
	cmp $(PHYSICAL_DIR)/bad/access_short.odb $(PHYSICAL_DIR)/bad/access_short_copy.odb
	@echo "check-odb-access-bad: PASS, two databases that differ in their access points' grouping are equal after the step, and the step stopped on the damaged file and left it as it was"

# Grid track and SLVT shares
ODB ?= $(PHYSICAL_RESULTS)/6_final.odb
check-shares:
	$(OPENROAD_BATCH) -python tests/flow/check_shares.py $(ODB)

# The same on a copy with straps at half the pitch and every other cell turned to SLVT
check-shares-bad:
	@mkdir -p $(PHYSICAL_DIR)/bad
	$(OPENROAD_BATCH) -python tests/flow/make_bad_odb.py shares $(ODB) $(PHYSICAL_DIR)/bad/shares.odb
	@set -o pipefail; if $(OPENROAD_BATCH) -python tests/flow/check_shares.py $(PHYSICAL_DIR)/bad/shares.odb \
	    | tee $(PHYSICAL_DIR)/bad/shares.log; then \
	  echo "check-shares-bad: FAIL, the doctored copy passed"; exit 1; \
	fi
	@test $$(grep -c '^MISS \(M6\|M7\|SLVT\)' $(PHYSICAL_DIR)/bad/shares.log) = 3
	@echo "check-shares-bad: PASS, the doctored copy failed on M6, M7 and SLVT"

# Output-port nets in the extracted parasitics: each one's RC network joins its driver to its port.
# Stands in for the parasitics item of sign-off, which counts every net that drives an output bus
# bit as without parasitics (see signoff/pending).
SPEF ?= $(PHYSICAL_RESULTS)/6_final.spef
check-spef-ports:
	timeout $(PHYSICAL_TIMEOUT) $(PYTHON) tests/flow/check_spef_ports.py $(SPEF)

# The same on a copy with the resistors to one port removed
check-spef-ports-bad:
	@mkdir -p $(PHYSICAL_DIR)/bad
	$(PYTHON) tests/flow/check_spef_ports.py $(SPEF) --make-bad $(PHYSICAL_DIR)/bad/ports.spef
	@if $(PYTHON) tests/flow/check_spef_ports.py $(PHYSICAL_DIR)/bad/ports.spef; then \
	  echo "check-spef-ports-bad: FAIL, the cut net passed"; exit 1; \
	fi
	@echo "check-spef-ports-bad: PASS, the cut net failed"
