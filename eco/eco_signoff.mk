# Seram-RFMT release 1.3 ECO sign-off

ECO_SIGNOFF_LOG := build/signoff-eco.log
ECO_CONFIG := signoff/rfmt_eco.toml
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
ECO_ODB = $(ECO_RESULTS)/6_final.odb
.PHONY: signoff-eco signoff-eco-run eco-scripts check-xprop-eco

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

signoff-eco-run: $(NAN_STAMP)
	mkdir -p build
	set -o pipefail; $(SIGNOFF) run $(ECO_CONFIG) $(ECO_SIGNOFF_ARGS) 2>&1 | tee $(ECO_SIGNOFF_LOG)

