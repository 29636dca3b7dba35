# NaN patch of release 1.3

NAN_DIR          := build/eco
NAN_SRC          := $(NAN_DIR)/src
NAN_PATCH        := eco/nan.patch
NAN_STAMP        := $(NAN_SRC)/.applied
NAN_DESIGN       := $(NAN_DIR)/design.json
NAN_BENCH_RUNS   ?= types
NAN_TIMEOUT      ?= 300
NAN_VERILATOR    := verilator --binary --timing -Wno-fatal -j 4
NAN_CONV_DIR     := $(NAN_DIR)/conversions
NAN_CONV_WORKERS ?= 4
NAN_CONV_LIMIT   ?=

# Bench and lane sources, expanded by the shell once the copy exists
NAN_TB_RTL    = $(1)/rfmt_pkg.sv $$(ls $(1)/*.sv | grep -v rfmt_pkg.sv | sort)
NAN_TB_FILES  = $(NAN_SRC)/tb/models/*.v $(NAN_SRC)/tb/rfmt_tb_pkg.sv $(NAN_SRC)/tb/rfmt_tb.sv
NAN_LANE_RTL  = $(1)/rfmt_pkg.sv $(1)/rfmt_clock_gate.sv $(NAN_SRC)/tb/models/ICGx2_ASAP7_75t_L.v $(1)/rfmt_num_*.sv
NAN_CONV_C    = $(CURDIR)/$(NAN_SRC)/tests/conversions
NAN_INPUTS    = $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*' \
                  -not -path '*/.pytest_cache/*' | LC_ALL=C sort) $(NAN_PATCH) eco/make_design.py design.json

.PHONY: eco-src eco-inputs eco-model-test eco-bench eco-bench-frozen-bad eco-lane-bench \
        eco-conversions eco-conversions-frozen-bad

# Hash the inputs of the copy; the file changes only with their content
$(NAN_DIR)/inputs.sha256: eco-inputs
	@mkdir -p $(NAN_DIR)
	@sha256sum $(NAN_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy the frozen sources, apply the patch and write the design description
$(NAN_STAMP): $(NAN_DIR)/inputs.sha256
	@echo "eco-src: copying rtl tb model tests to $(NAN_SRC)"
	@rm -rf $(NAN_SRC)
	@mkdir -p $(NAN_SRC)
	@cp -a rtl tb model tests $(NAN_SRC)/
	@find $(NAN_SRC) \( -name __pycache__ -o -name .pytest_cache \) -prune -exec rm -rf {} +
	@echo "eco-src: applying $(NAN_PATCH)"
	@status=0; \
	(cd $(NAN_SRC) && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
	  < $(CURDIR)/$(NAN_PATCH)) > $(NAN_DIR)/patch.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || grep -qv '^patching file ' $(NAN_DIR)/patch.log \
	   || [ -n "$$(find $(NAN_SRC) -name '*.rej' -o -name '*.orig')" ]; then \
	  cat $(NAN_DIR)/patch.log; \
	  echo "eco-src: FAIL, $(NAN_PATCH) does not apply cleanly (exit status $$status)"; \
	  rm -rf $(NAN_SRC); exit 1; \
	fi; \
	echo "eco-src: $$(grep -c '^patching file ' $(NAN_DIR)/patch.log) files patched, no offset or fuzz"
	@$(PYTHON) eco/make_design.py --design design.json --root $(NAN_SRC) --out $(NAN_DESIGN)
	@touch $@

eco-src: $(NAN_STAMP)

# Run the patched model's tests in the copy
eco-model-test: $(NAN_STAMP)
	@echo "eco-model-test: pytest in $(NAN_SRC)"
	@set -o pipefail; start=$$SECONDS; \
	(cd $(NAN_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py) 2>&1 \
	  | tee $(NAN_DIR)/model-test.log; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -Eq '^[0-9]+ passed in ' $(NAN_DIR)/model-test.log; then \
	  echo "eco-model-test: FAIL, exit status $$status"; exit 1; \
	fi; \
	echo "eco-model-test: PASS, $$(grep -Eo '^[0-9]+ passed' $(NAN_DIR)/model-test.log) in $$((SECONDS - start)) s"

# Build the patched bench on the patched RTL
$(NAN_DIR)/bench/obj/rfmt_tb: $(NAN_STAMP)
	@echo "eco-bench: building rfmt_tb on $(NAN_SRC)/rtl"
	@rm -rf $(NAN_DIR)/bench/obj
	@mkdir -p $(NAN_DIR)/bench
	@$(NAN_VERILATOR) --top-module rfmt_tb -Mdir $(NAN_DIR)/bench/obj -o rfmt_tb \
	  $(call NAN_TB_RTL,$(NAN_SRC)/rtl) $(NAN_TB_FILES) > $(NAN_DIR)/bench/build.log 2>&1 \
	  || { tail -n 40 $(NAN_DIR)/bench/build.log; echo "eco-bench: FAIL, the bench did not build"; exit 1; }

# Build the patched bench on the frozen RTL
$(NAN_DIR)/frozen/obj/rfmt_tb: $(NAN_STAMP) $(wildcard rtl/*.sv)
	@echo "eco-bench-frozen-bad: building rfmt_tb on the frozen rtl"
	@rm -rf $(NAN_DIR)/frozen/obj
	@mkdir -p $(NAN_DIR)/frozen
	@$(NAN_VERILATOR) --top-module rfmt_tb -Mdir $(NAN_DIR)/frozen/obj -o rfmt_tb \
	  $(call NAN_TB_RTL,rtl) $(NAN_TB_FILES) > $(NAN_DIR)/frozen/build.log 2>&1 \
	  || { tail -n 40 $(NAN_DIR)/frozen/build.log; echo "eco-bench-frozen-bad: FAIL, the bench did not build"; exit 1; }

# Run the types run, which now holds the nan case, on the patched RTL
eco-bench: $(NAN_DIR)/bench/obj/rfmt_tb
	@$(PYTHON) eco/run_bench.py --binary $< --design $(NAN_DESIGN) --out $(NAN_DIR)/bench/runs \
	  --runs $(NAN_BENCH_RUNS) --timeout $(NAN_TIMEOUT)

# Pass only if the types run fails on the frozen RTL with a negative NaN
eco-bench-frozen-bad: $(NAN_DIR)/frozen/obj/rfmt_tb
	@$(PYTHON) eco/run_bench.py --binary $< --design $(NAN_DESIGN) --out $(NAN_DIR)/frozen/runs \
	  --runs types --timeout $(NAN_TIMEOUT) --expect-nan-failure

# Replay the regenerated lane vectors on the patched lane
eco-lane-bench: $(NAN_STAMP)
	@echo "eco-lane-bench: building rfmt_num_lane_tb on $(NAN_SRC)/rtl"
	@rm -rf $(NAN_DIR)/lane/obj
	@mkdir -p $(NAN_DIR)/lane
	@$(NAN_VERILATOR) -Wno-LATCH --top-module rfmt_num_lane_tb -Mdir $(NAN_DIR)/lane/obj \
	  $(call NAN_LANE_RTL,$(NAN_SRC)/rtl) $(NAN_SRC)/tb/unit/rfmt_num_lane_tb.sv > $(NAN_DIR)/lane/build.log 2>&1 \
	  || { tail -n 40 $(NAN_DIR)/lane/build.log; echo "eco-lane-bench: FAIL, the bench did not build"; exit 1; }
	@set -o pipefail; \
	timeout $(NAN_TIMEOUT) $(NAN_DIR)/lane/obj/Vrfmt_num_lane_tb +vectors=$(NAN_SRC)/tests/conversions/lane_vectors.hex \
	  | tee $(NAN_DIR)/lane/bench.log; status=$$?; \
	if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $(NAN_DIR)/lane/bench.log \
	   || ! grep -q '^BENCH PASS' $(NAN_DIR)/lane/bench.log; then \
	  echo "eco-lane-bench: FAIL, exit status $$status"; exit 1; \
	fi; \
	echo "eco-lane-bench: PASS"

# Build the conversion harness on a lane, patched or frozen
define NAN_HARNESS
@echo "$(1): building the conversion harness on $(2)"
@rm -rf $(3)/obj
@mkdir -p $(3)
@verilator --cc --exe --build -O3 --x-assign fast --x-initial fast -j 4 \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module rfmt_num_lane -Mdir $(3)/obj -o conv_harness \
  -CFLAGS "-O2 -I$(NAN_CONV_C)" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2" \
  $(call NAN_LANE_RTL,$(2)) $(NAN_CONV_C)/harness.cpp $(NAN_CONV_C)/reference.c \
  > $(3)/build.log 2>&1 \
  || { tail -n 40 $(3)/build.log; echo "$(1): FAIL, the harness did not build"; exit 1; }
endef

$(NAN_CONV_DIR)/obj/conv_harness: $(NAN_STAMP)
	$(call NAN_HARNESS,eco-conversions,$(NAN_SRC)/rtl,$(NAN_CONV_DIR))

$(NAN_DIR)/conversions-frozen/obj/conv_harness: $(NAN_STAMP) $(wildcard rtl/rfmt_num_*.sv)
	$(call NAN_HARNESS,eco-conversions-frozen-bad,rtl,$(NAN_DIR)/conversions-frozen)

# Every FP32 input through the patched lane, with the NaN count
eco-conversions: $(NAN_CONV_DIR)/obj/conv_harness
	@set -o pipefail; \
	$(PYTHON) $(NAN_SRC)/tests/conversions/run_conversions.py --harness $< --out $(NAN_CONV_DIR) \
	  --workers $(NAN_CONV_WORKERS) --sweeps fp32 $(if $(NAN_CONV_LIMIT),--limit $(NAN_CONV_LIMIT)) \
	  | tee $(NAN_CONV_DIR)/run.log; status=$$?; \
	$(PYTHON) eco/conversion_totals.py --out $(NAN_CONV_DIR) --status $$status \
	  $(if $(NAN_CONV_LIMIT),--limit $(NAN_CONV_LIMIT)) | tee -a $(NAN_CONV_DIR)/run.log

# Pass only if the frozen lane gives -nan for the first 4,095 negative NaNs
eco-conversions-frozen-bad: $(NAN_DIR)/conversions-frozen/obj/conv_harness
	@log=$(NAN_DIR)/conversions-frozen/bad.log; \
	timeout $(NAN_TIMEOUT) $< fp32 0xff7ffff0 0xff801000 > $$log 2>&1; status=$$?; \
	grep -m 3 '^MISMATCH' $$log; grep -E '^(NANS|RESULT)' $$log; \
	if [ $$status -ne 1 ] || ! grep -q '^MISMATCH .*expected "nan" got "-nan"' $$log \
	   || ! grep -Eq '^NANS fp32 first [0-9]+ end [0-9]+ nans 4095$$' $$log \
	   || ! grep -Eq '^RESULT fp32 first [0-9]+ end [0-9]+ checked 4112 mismatches 4095 ' $$log; then \
	  echo "eco-conversions-frozen-bad: FAIL, the frozen lane was not seen to print -nan (exit status $$status)"; \
	  exit 1; \
	fi; \
	echo "eco-conversions-frozen-bad: PASS, 4,095 mismatches in 4,112 inputs, as many as the negative NaNs"
