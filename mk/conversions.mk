# Numeric lane conversion check

PYTHON       ?= python3
CONV_DIR     := build/conversions
CONV_HARNESS := $(CONV_DIR)/obj/conv_harness
CONV_RTL     := rtl/rfmt_pkg.sv rtl/rfmt_clock_gate.sv tb/models/ICGx2_ASAP7_75t_L.v $(wildcard rtl/rfmt_num_*.sv)
CONV_SOURCES := tests/conversions/harness.cpp tests/conversions/reference.c tests/conversions/reference.h
LANE_BENCH   := build/lane/bench

.PHONY: check-conversions conversions-harness lane-bench lane-vectors

conversions-harness: $(CONV_HARNESS)

$(CONV_HARNESS): $(CONV_RTL) $(CONV_SOURCES)
	mkdir -p $(CONV_DIR)
	verilator --cc --exe --build -O3 --x-assign fast --x-initial fast -j 4 \
	  -Wno-fatal -Wno-lint -Wno-style \
	  --top-module rfmt_num_lane -Mdir $(CONV_DIR)/obj -o conv_harness \
	  -CFLAGS "-O2 -I$(CURDIR)/tests/conversions" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2" \
	  $(CONV_RTL) tests/conversions/harness.cpp tests/conversions/reference.c

# Every FP32, INT32 and DATE input, and DECIMAL boundaries plus random values at each scale
check-conversions: $(CONV_HARNESS)
	$(PYTHON) tests/conversions/run_conversions.py --harness $(CONV_HARNESS) --out $(CONV_DIR)

# Regenerate the unit bench vectors from the conversion reference
lane-vectors:
	mkdir -p $(LANE_BENCH)
	gcc -O2 -o $(LANE_BENCH)/gen_lane_vectors tests/conversions/gen_lane_vectors.c tests/conversions/reference.c -lm
	$(LANE_BENCH)/gen_lane_vectors > tests/conversions/lane_vectors.hex

# Build and run the lane unit bench
lane-bench:
	mkdir -p $(LANE_BENCH)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-LATCH --top-module rfmt_num_lane_tb \
	  -Mdir $(LANE_BENCH)/obj $(CONV_RTL) tb/unit/rfmt_num_lane_tb.sv
	$(LANE_BENCH)/obj/Vrfmt_num_lane_tb | tee $(LANE_BENCH)/bench.log
	grep -q '^BENCH PASS' $(LANE_BENCH)/bench.log
