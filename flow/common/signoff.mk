# ==============================================================================
# signoff.mk : full build of both levels and their sign-off
# ==============================================================================

# Each level's sign-off writes to build/signoff/NAME, where the top's levels
# check and the IR total read it.
SIGNOFF_SUMMARY ?= build/signoff/summary.txt

SIGNOFF_CHECKS = FEEDS_TOP_ODB=$(TOP_RESULTS)/6_final.odb flow/common/signoff_checks.sh $(SIGNOFF_SUMMARY)

.PHONY: signoff signoff-build signoff-checks
signoff: signoff-build
	$(SIGNOFF_CHECKS) top

# Partition to GDS and its views, then the top on those views. The
# partition's sign-off and checks run beside the top's build (log in
# build/signoff/partition.log); make signoff-checks runs them again with the
# top's.
signoff-build:
	$(MAKE) --no-print-directory part-final
	$(MAKE) --no-print-directory part-abstract
	mkdir -p build/signoff
	$(SIGNOFF_CHECKS) partition > build/signoff/partition.log 2>&1 & checks=$$!; \
	  $(MAKE) --no-print-directory top-final; top=$$?; \
	  wait $$checks; cat build/signoff/partition.log; [ $$top -eq 0 ]

signoff-checks:
	$(SIGNOFF_CHECKS) all

# Toggle rates of the workload that a level's power check ran
TOGGLE_LEVEL ?= tae_partition
.PHONY: toggle-rates
toggle-rates:
	python3 flow/common/toggle_rates.py build/signoff/$(TOGGLE_LEVEL)/activity/activity.tcl
