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
