# ==============================================================================
# signoff.mk : full build of both levels and their sign-off
# ==============================================================================

# Each level's sign-off writes to build/signoff/NAME, where the top's levels
# check and the IR total read it.
SIGNOFF_SUMMARY ?= build/signoff/summary.txt

.PHONY: signoff signoff-build signoff-checks
signoff: signoff-build
	$(MAKE) --no-print-directory signoff-checks

# Partition to GDS and its views, then the top on those views
signoff-build:
	$(MAKE) --no-print-directory part-final
	$(MAKE) --no-print-directory part-abstract
	$(MAKE) --no-print-directory top-final

signoff-checks:
	flow/common/signoff_checks.sh $(SIGNOFF_SUMMARY)

# Toggle rates of the workload that a level's power check ran
TOGGLE_LEVEL ?= tae_partition
.PHONY: toggle-rates
toggle-rates:
	python3 flow/common/toggle_rates.py build/signoff/$(TOGGLE_LEVEL)/activity/activity.tcl
