# Register file unit benches

UNITS_DIR       := build/units
UNITS_TIMEOUT   ?= 600
UNITS_COMMON    := rtl/rfmt_pkg.sv rtl/rfmt_sync.sv rtl/rfmt_clock_gate.sv rtl/rfmt_regs_core.sv \
                   tb/models/ICGx2_ASAP7_75t_L.v
UNITS_VERILATOR := verilator --binary --timing -j 1 -Wno-fatal -Wno-LATCH -Wno-TIMESCALEMOD -Wno-WIDTHEXPAND

UNITS_REGS      := $(UNITS_DIR)/regs
UNITS_RESET     := $(UNITS_DIR)/reset
UNITS_BAD       := $(UNITS_DIR)/reset-bad

.PHONY: check-regs-unit check-regs-partial-reset check-regs-partial-reset-bad units-tools

units-tools:
	@command -v verilator >/dev/null || { echo "units: verilator not found"; exit 1; }
	@command -v timeout >/dev/null || { echo "units: timeout not found"; exit 1; }

# Build the existing register file bench
$(UNITS_REGS)/obj/rfmt_regs_tb: $(UNITS_COMMON) rtl/rfmt_regs.sv tb/unit/rfmt_regs_tb.sv | units-tools
	@mkdir -p $(UNITS_REGS)
	@echo "units: building rfmt_regs_tb"
	@$(UNITS_VERILATOR) --top-module rfmt_regs_tb -Mdir $(UNITS_REGS)/obj -o rfmt_regs_tb $^ \
	  > $(UNITS_REGS)/build.log 2>&1 || { tail -n 40 $(UNITS_REGS)/build.log; exit 1; }

# Build the partial reset bench on the RTL
$(UNITS_RESET)/obj/rfmt_regs_reset_tb: $(UNITS_COMMON) rtl/rfmt_regs.sv tb/unit/rfmt_regs_reset_tb.sv | units-tools
	@mkdir -p $(UNITS_RESET)
	@echo "units: building rfmt_regs_reset_tb"
	@$(UNITS_VERILATOR) --top-module rfmt_regs_reset_tb -Mdir $(UNITS_RESET)/obj -o rfmt_regs_reset_tb $^ \
	  > $(UNITS_RESET)/build.log 2>&1 || { tail -n 40 $(UNITS_RESET)/build.log; exit 1; }

# Copy the register file without the reset term of the holding-register load
$(UNITS_BAD)/rfmt_regs.sv: rtl/rfmt_regs.sv
	@mkdir -p $(UNITS_BAD)
	sed 's/^\(\s*assign cfg_load = \)hresetn & /\1/' $< > $@.tmp
	@changed=$$(diff $< $@.tmp | grep -c '^[<>]'); \
	if [ "$$changed" != 2 ] || grep -q 'assign cfg_load = .*hresetn' $@.tmp; then \
	  echo "check-regs-partial-reset-bad: FAIL, the sed did not remove hresetn from the cfg_load line"; \
	  rm -f $@.tmp; exit 1; \
	fi
	@grep 'assign cfg_load =' $@.tmp
	@mv $@.tmp $@

# Build the partial reset bench on that copy
$(UNITS_BAD)/obj/rfmt_regs_reset_tb: $(UNITS_COMMON) $(UNITS_BAD)/rfmt_regs.sv tb/unit/rfmt_regs_reset_tb.sv | units-tools
	@echo "units: building rfmt_regs_reset_tb on $(UNITS_BAD)/rfmt_regs.sv"
	@$(UNITS_VERILATOR) --top-module rfmt_regs_reset_tb -Mdir $(UNITS_BAD)/obj -o rfmt_regs_reset_tb $^ \
	  > $(UNITS_BAD)/build.log 2>&1 || { tail -n 40 $(UNITS_BAD)/build.log; exit 1; }

# Run the existing bench, which must end with BENCH PASS
check-regs-unit: $(UNITS_REGS)/obj/rfmt_regs_tb
	@set -o pipefail; start=$$SECONDS; \
	timeout $(UNITS_TIMEOUT) $< | tee $(UNITS_REGS)/bench.log; status=$$?; \
	if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $(UNITS_REGS)/bench.log \
	   || ! grep -qx 'BENCH PASS' $(UNITS_REGS)/bench.log; then \
	  echo "check-regs-unit: FAIL, exit status $$status after $$((SECONDS - start)) s"; exit 1; \
	fi; \
	echo "check-regs-unit: PASS in $$((SECONDS - start)) s"

# Sweep partly sampled hresetn edges over a configuration transfer
check-regs-partial-reset: $(UNITS_RESET)/obj/rfmt_regs_reset_tb
	@set -o pipefail; start=$$SECONDS; \
	timeout $(UNITS_TIMEOUT) $< | tee $(UNITS_RESET)/bench.log; status=$$?; \
	if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $(UNITS_RESET)/bench.log \
	   || ! grep -q '^BENCH PASS: ' $(UNITS_RESET)/bench.log; then \
	  echo "check-regs-partial-reset: FAIL, exit status $$status after $$((SECONDS - start)) s"; exit 1; \
	fi; \
	echo "check-regs-partial-reset: PASS in $$((SECONDS - start)) s"

# Pass only if the sweep runs to its end on the copy and reports failures there
check-regs-partial-reset-bad: $(UNITS_BAD)/obj/rfmt_regs_reset_tb
	@start=$$SECONDS; \
	timeout $(UNITS_TIMEOUT) $< > $(UNITS_BAD)/bench.log 2>&1; status=$$?; \
	grep -E '^(FAIL|BENCH|\[regs_reset_tb\] phase [0-9]+ ps, early)' $(UNITS_BAD)/bench.log | head -n 8; \
	grep -E '^BENCH' $(UNITS_BAD)/bench.log; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] \
	   || ! grep -Eq '^BENCH FAIL: [0-9]+ failures in ' $(UNITS_BAD)/bench.log; then \
	  echo "check-regs-partial-reset-bad: FAIL, the bench did not report failures on the copy (exit status $$status)"; \
	  exit 1; \
	fi; \
	echo "check-regs-partial-reset-bad: PASS in $$((SECONDS - start)) s, the bench failed on the copy without the reset gating"
