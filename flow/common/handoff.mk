# ==============================================================================
# handoff.mk : hand-off views of both levels for the chip team
# ==============================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_LOGS    ?= $(HANDOFF_DIR)/logs
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_SDC_DIR ?= constraints
HANDOFF_TIMEOUT ?= 3600

# ------------------------------------------------------------------------------
# Routed results of each level
# ------------------------------------------------------------------------------

HANDOFF_PART_RESULTS ?= $(PART_RESULTS)
HANDOFF_TOP_RESULTS  ?= $(TOP_RESULTS)

HANDOFF = FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) \
          HANDOFF_LOGS=$(HANDOFF_LOGS) HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) \
          HANDOFF_TIMEOUT=$(HANDOFF_TIMEOUT) \
          flow/common/handoff.sh

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The top's Liberty embeds the partition's hand-off Liberty, so the partition
# goes first. Run alone, handoff-top stops if those views are missing or older
# than the partition's database.
.PHONY: handoff handoff-part handoff-top
handoff:
	$(MAKE) --no-print-directory handoff-part
	$(MAKE) --no-print-directory handoff-top
	$(MAKE) --no-print-directory handoff-spef

handoff-part:
	HANDOFF_LEVEL=tae_partition HANDOFF_CONFIG=flow/tae_partition/config.mk \
	HANDOFF_RESULTS=$(HANDOFF_PART_RESULTS) HANDOFF_OUT=$(HANDOFF_DIR)/tae_partition \
	HANDOFF_SIGNOFF_OUT=$(HANDOFF_SIGNOFF)/tae_partition \
	  $(HANDOFF)

handoff-top:
	HANDOFF_LEVEL=hoist_tae HANDOFF_CONFIG=flow/hoist_tae/config.mk \
	HANDOFF_RESULTS=$(HANDOFF_TOP_RESULTS) HANDOFF_OUT=$(HANDOFF_DIR)/hoist_tae \
	HANDOFF_SIGNOFF_OUT=$(HANDOFF_SIGNOFF)/hoist_tae \
	HANDOFF_MACRO=tae_partition HANDOFF_MACRO_VIEWS=$(HANDOFF_DIR)/tae_partition \
	HANDOFF_MACRO_RESULTS=$(HANDOFF_PART_RESULTS) \
	  $(HANDOFF)

# ------------------------------------------------------------------------------
# Top's parasitics against sign-off's
# ------------------------------------------------------------------------------

# Each pair is a sign-off SPEF and the hand-off's of the same corner. The
# check fails where sign-off's file is missing, so make handoff must follow
# the top's sign-off.
HANDOFF_SPEF_REPORTS         ?= build/spef_compare
HANDOFF_SPEF_CORNERS         ?= SS FF TT
HANDOFF_SPEF_SIGNOFF_SS      ?= $(HANDOFF_SIGNOFF)/hoist_tae/parasitics/SS.spef
HANDOFF_SPEF_VIEW_SS         ?= $(HANDOFF_DIR)/hoist_tae/hoist_tae_slow.spef
HANDOFF_SPEF_SIGNOFF_FF      ?= $(HANDOFF_SIGNOFF)/hoist_tae/parasitics/FF.spef
HANDOFF_SPEF_VIEW_FF         ?= $(HANDOFF_DIR)/hoist_tae/hoist_tae_fast.spef
HANDOFF_SPEF_SIGNOFF_TT      ?= $(HANDOFF_SIGNOFF)/hoist_tae/parasitics/TT.spef
HANDOFF_SPEF_VIEW_TT         ?= $(HANDOFF_DIR)/hoist_tae/hoist_tae_typical.spef

.PHONY: handoff-spef $(HANDOFF_SPEF_CORNERS:%=handoff-spef-%)
handoff-spef: $(HANDOFF_SPEF_CORNERS:%=handoff-spef-%)

$(HANDOFF_SPEF_CORNERS:%=handoff-spef-%): handoff-spef-%:
	python3 flow/common/compare_parasitics.py --report $(HANDOFF_SPEF_REPORTS)/hoist_tae_$*.rpt \
	  $(HANDOFF_SPEF_SIGNOFF_$*) $(HANDOFF_SPEF_VIEW_$*)

# Worst slacks of the functional mode with each file of a corner, on the
# libraries, database and constraints that the top's sign-off read
HANDOFF_SPEF_TIMING ?= SS FF

spef_timing = env -u TOP_SCAN_FREE \
  PARASITICS_SETTINGS=$(HANDOFF_SIGNOFF)/hoist_tae/timing/func/$(1)/sta.tcl \
  PARASITICS_SPEF=$(2) \
  PARASITICS_REPORT=$(HANDOFF_SPEF_REPORTS)/timing_$(1)_$(3).rpt \
  timeout $(HANDOFF_TIMEOUT) $(OPENROAD_EXE) -no_init -no_splash -threads 1 \
  -exit flow/common/parasitics_timing.tcl > $(HANDOFF_SPEF_REPORTS)/timing_$(1)_$(3).log 2>&1

.PHONY: handoff-spef-timing $(HANDOFF_SPEF_TIMING:%=handoff-spef-timing-%)
handoff-spef-timing: $(HANDOFF_SPEF_TIMING:%=handoff-spef-timing-%)

$(HANDOFF_SPEF_TIMING:%=handoff-spef-timing-%): handoff-spef-timing-%:
	mkdir -p $(HANDOFF_SPEF_REPORTS)
	$(call spef_timing,$*,$(HANDOFF_SPEF_SIGNOFF_$*),signoff)
	$(call spef_timing,$*,$(HANDOFF_SPEF_VIEW_$*),handoff)
	grep -H '^worst' $(HANDOFF_SPEF_REPORTS)/timing_$*_signoff.rpt $(HANDOFF_SPEF_REPORTS)/timing_$*_handoff.rpt
