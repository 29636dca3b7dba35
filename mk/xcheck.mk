# Four-state reset check

XCHECK_FRONTEND ?= rtl
XCHECK_ARGS ?=

.PHONY: check-xprop

check-xprop:
	XCHECK_FRONTEND=$(XCHECK_FRONTEND) tests/xcheck/run_xcheck.sh $(XCHECK_ARGS)
