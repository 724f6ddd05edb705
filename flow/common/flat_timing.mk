# ==============================================================================
# flat_timing.mk : flat timing, insertion and skew across the hierarchy
# ==============================================================================

# make -f Makefile -f flow/common/flat_timing.mk flat-timing
# Four sta sessions (func and shift, slow and fast), at most two at a time,
# each on one thread. FLAT_WORK receives a log and a report per session and
# summary.txt, one line NAME VALUE LIMIT PASS|FAIL per figure.

FLOW_HOME ?= /opt/orfs/flow
FLAT_WORK ?= build/flat_timing

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

# FLAT_TOP_SPEF=none times the top without its wires, for work before the top
# is routed. Its summary says ESTIMATE, and the target fails.
FLAT_TOP_DIR      ?= $(TOP_RESULTS)
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_DIR)/6_final.v
FLAT_TOP_SPEF     ?= $(FLAT_TOP_DIR)/6_final.spef
FLAT_PART_DIR     ?= build/tae_partition/results/asap7/tae_partition/base
FLAT_PART_NETLIST ?= $(FLAT_PART_DIR)/6_final.v
FLAT_PART_SPEF    ?= $(FLAT_PART_DIR)/6_final.spef
FLAT_INSTANCES    ?= u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7
FLAT_SDC_DIR      ?= constraints

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The platform's own SS and FF lists for the Vts of the top, which include the
# partition's. The SRAMs have a typical view only.
FLAT_VT          ?= LVT RVT SLVT
FLAT_PLATFORM_VAR = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
                      FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=flow/hoist_tae/config.mk \
                      WORK_HOME=$(FLAT_WORK) "ASAP7_USE_VT=$(FLAT_VT)" print-$(1) | sed -n 's/^$(1): //p')
FLAT_SLOW_LIBS   ?= $(call FLAT_PLATFORM_VAR,WC_NLDM_LIB_FILES)
FLAT_FAST_LIBS   ?= $(call FLAT_PLATFORM_VAR,BC_NLDM_LIB_FILES)
FLAT_SRAM_CELLS  ?= fakeram_256x128 fakeram_256x64
FLAT_SRAM_LIBS   ?= $(foreach name,$(FLAT_SRAM_CELLS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# The targets of the design specification, section 7: insertion from the
# core_clk pin, skew per domain, setup met at the slow corner and hold at both.
FLAT_CORE_INSERTION_PS ?= 600
FLAT_AXI_INSERTION_PS  ?= 715
FLAT_SKEW_PS           ?= 100
FLAT_MEAN_OFFSET_PS    ?= 15

# Register clock pins that are the source of a clock and no sink, left out of
# the figures. axi_clk's source is the divider's clock gate, which is no
# register, and the divide-by-2 register that makes the gate's enable is one
# of core_clk's registers, so none is left out.
FLAT_CLOCK_SOURCES ?= none

FLAT_PATH_COUNT ?= 5
FLAT_TIMEOUT    ?= 900
FLAT_JOBS       ?= 2

# ------------------------------------------------------------------------------
# Target
# ------------------------------------------------------------------------------

.PHONY: flat-timing
flat-timing:
	@echo "flat-timing: top $(FLAT_TOP_NETLIST), partition $(FLAT_PART_NETLIST), into $(FLAT_WORK)"
	@FLAT_WORK=$(FLAT_WORK) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_PART_SPEF=$(FLAT_PART_SPEF) \
	FLAT_INSTANCES="$(FLAT_INSTANCES)" FLAT_SDC_DIR=$(FLAT_SDC_DIR) \
	FLAT_SLOW_LIBS="$(FLAT_SLOW_LIBS)" FLAT_FAST_LIBS="$(FLAT_FAST_LIBS)" \
	FLAT_SRAM_LIBS="$(FLAT_SRAM_LIBS)" FLAT_SRAM_CELLS="$(FLAT_SRAM_CELLS)" \
	FLAT_CORE_INSERTION_PS=$(FLAT_CORE_INSERTION_PS) FLAT_AXI_INSERTION_PS=$(FLAT_AXI_INSERTION_PS) \
	FLAT_SKEW_PS=$(FLAT_SKEW_PS) FLAT_PATH_COUNT=$(FLAT_PATH_COUNT) \
	FLAT_MEAN_OFFSET_PS=$(FLAT_MEAN_OFFSET_PS) FLAT_CLOCK_SOURCES="$(FLAT_CLOCK_SOURCES)" \
	FLAT_TIMEOUT=$(FLAT_TIMEOUT) FLAT_JOBS=$(FLAT_JOBS) \
	  flow/common/flat_timing.sh
