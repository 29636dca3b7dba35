# Seram-RFMT sign-off

SIGNOFF_LOG := build/signoff.log
# Extra arguments of the sign-off command, for example --record or --release
SIGNOFF_ARGS ?=
SIGNOFF_SCRIPTS := check-xprop flow-check check-scan check-clock-tree check-gds-layers check-shares check-views
.PHONY: signoff signoff-run signoff-early ci

# Build the final database and its views, then run the command and the project's scripts.
# Every part runs even after a failure, and the target fails if any part failed.
signoff:
	@start=$$SECONDS; status=0; \
	$(MAKE) --no-print-directory final || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	for check in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	echo "signoff: $$((SECONDS - start)) s, status $$status"; \
	exit $$status

signoff-run:
	mkdir -p build
	set -o pipefail; $(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG)

# Early sign-off on the placed database
signoff-early:
	$(SIGNOFF) run $(CONFIG) --early build/flow/results/asap7/rfmt/base/3_place.odb

ci:
	.ci/run
