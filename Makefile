# ==============================================================================
# Makefile : physical flow targets for the partition and the top
# ==============================================================================

FLOW_HOME    ?= /opt/orfs/flow
# Threads a level's runs use. Runs repeat exactly only at a fixed count. The
# top starts once the partition's views exist, so it takes most of the
# machine's 15 cores.
PART_CORES   := 8
TOP_CORES    := 12
OPENROAD_EXE ?= $(shell command -v openroad)
YOSYS_EXE    ?= $(shell command -v yosys)

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. The
# scan flops and DFFHQx4 (which has no scan twin) stay out of synthesis, and
# ICG cells stay usable where the RTL instantiates them.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) \
       OPENROAD_EXE=$(OPENROAD_EXE) \
       YOSYS_EXE=$(YOSYS_EXE) \
       "DONT_USE_CELLS=$(DONT_USE_CELLS)"

.PHONY: help
help:
	@echo "partition: part-synth part-floorplan part-place part-cts part-abstract"
	@echo "           part-cells part-timing part-image part-clean"
	@echo "top:       top-synth top-floorplan top-place top-cts top-route top-final"
	@echo "checks:    flat-timing slvt-share channel-widths ir-total ir-maps hot-spots partition-feeds"
	@echo "           part-scan-sim top-scan-sim"
	@echo "sign-off:  signoff (every level to GDS, sign-off and the checks above)"
	@echo "hand-off:  handoff (GDS, LEF, Liberty, netlist, SPEF, SDC and database of both levels),"
	@echo "           handoff-spef handoff-spef-timing (the top's parasitics against sign-off's)"

include flow/tae_partition/rules.mk
include flow/hoist_tae/rules.mk
include flow/common/checks.mk
include flow/common/flat_timing.mk
include flow/common/level_checks.mk
include flow/common/sim_checks.mk
include flow/common/signoff.mk
include flow/common/handoff.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci
ci:
	bash .ci/checks.sh
