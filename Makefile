# Seram-RFMT build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/rfmt.toml

.PHONY: all help cases model-test signoff signoff-early ci

all: place

help:
	@echo "targets: cases model-test check-conversions check-xprop kit synth floorplan place cts route final signoff signoff-early ci"

# Regenerate the bench vectors
cases:
	$(PYTHON) model/gen_cases.py

# Run the reference model's own tests
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

include $(wildcard mk/*.mk)
