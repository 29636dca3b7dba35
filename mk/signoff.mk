# Seram-RFMT sign-off

SIGNOFF_LOG := build/signoff.log
ECO_SIGNOFF_LOG := build/signoff-eco.log
ECO_CONFIG := signoff/rfmt_eco.toml
# Extra arguments of the sign-off command, for example --record or --release
SIGNOFF_ARGS ?=
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
SIGNOFF_SCRIPTS := check-xprop flow-check check-scan check-clock-tree check-gds-layers check-shares check-views
ECO_ODB = $(ECO_RESULTS)/6_final.odb
.PHONY: signoff signoff-base signoff-eco signoff-run signoff-eco-run eco-scripts check-xprop-eco ci

# Rebuild release 1.2 and its ECO with their views, then run the command on both configurations and
# the project's scripts on both databases. Every part runs even after a failure, and the target
# fails if any part failed.
signoff:
	@start=$$SECONDS; status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	echo "signoff: release 1.2 and its ECO, $$((SECONDS - start)) s, status $$status"; \
	exit $$status

signoff-base:
	@status=0; \
	$(MAKE) --no-print-directory final || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	for check in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed on the base"; status=1; }; \
	done; \
	echo "signoff-base: status $$status"; \
	exit $$status

signoff-eco:
	@status=0; \
	$(MAKE) --no-print-directory eco || status=1; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	$(MAKE) --no-print-directory signoff-eco-run || status=1; \
	$(MAKE) --no-print-directory eco-scripts || status=1; \
	echo "signoff-eco: status $$status"; \
	exit $$status

# The project's scripts on the ECO. The floorplan check is left out: it reads the placed database
# with its channel blockages, and the ECO keeps the base's floorplan, which [frozen] compares.
eco-scripts:
	@status=0; \
	$(MAKE) --no-print-directory check-xprop-eco || { echo "signoff: check-xprop failed on the ECO"; status=1; }; \
	$(MAKE) --no-print-directory check-scan SCAN_ODB=$(ECO_ODB) SCAN_DIR=$(ECO_DIR)/scan || { echo "signoff: check-scan failed on the ECO"; status=1; }; \
	$(MAKE) --no-print-directory check-clock-tree CLOCK_ODB=$(ECO_ODB) || { echo "signoff: check-clock-tree failed on the ECO"; status=1; }; \
	$(MAKE) --no-print-directory check-gds-layers GDS=$(ECO_RESULTS)/6_final.gds || { echo "signoff: check-gds-layers failed on the ECO"; status=1; }; \
	$(MAKE) --no-print-directory check-shares ODB=$(ECO_ODB) || { echo "signoff: check-shares failed on the ECO"; status=1; }; \
	$(MAKE) --no-print-directory check-views VIEWS_DIR=$(ECO_DIR)/views || { echo "signoff: check-views failed on the ECO"; status=1; }; \
	echo "eco-scripts: status $$status"; \
	exit $$status

check-xprop-eco: $(NAN_STAMP)
	XCHECK_FRONTEND=$(XCHECK_FRONTEND) XCHECK_OUT=$(CURDIR)/$(ECO_DIR)/xcheck $(NAN_SRC)/tests/xcheck/run_xcheck.sh $(XCHECK_ARGS)

signoff-run:
	mkdir -p build
	set -o pipefail; $(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG)

signoff-eco-run: $(NAN_STAMP)
	mkdir -p build
	set -o pipefail; $(SIGNOFF) run $(ECO_CONFIG) $(ECO_SIGNOFF_ARGS) 2>&1 | tee $(ECO_SIGNOFF_LOG)

# Early sign-off on the placed database
signoff-early:
	$(SIGNOFF) run $(CONFIG) --early build/flow/results/asap7/rfmt/base/3_place.odb

ci:
	.ci/run
