# ==============================================================================
# config.mk : ORFS settings of the tae_partition block
# ==============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = tae_partition
export DESIGN_NICKNAME = tae_partition

PART_DIR = flow/tae_partition

export VERILOG_FILES = $(PART_RTL)
export SDC_FILE      = constraints/tae_partition.func.sdc

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# The first Vt named gives the flops and the clock buffers. SLVT must stay
# under 35% of the cells (report_cells.tcl measures it). Offered SLVT, ABC's
# delay mapping took 37.6% of the cells, so it is left out.
export ASAP7_USE_VT = LVT RVT

# The SRAMs have a typical view only, read at both corners and derated in the SDC.
SRAM_MASTERS = fakeram_256x128 fakeram_256x64

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_MASTERS),$(LIB_DIR)/$(name).lib)

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# An empty adder map leaves the adders to ABC's delay mapping.
export ADDER_MAP_FILE          :=
export SYNTH_ARGS               = -noabc
export SYNTH_HIERARCHICAL       = 1
export SYNTH_MINIMUM_KEEP_SIZE  = 0

# The four sine tables come out as 256 x 22 ROMs, which map to logic.
export SYNTH_MEMORY_MAX_BITS    = 8192

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core side for 53% utilisation of synthesized cells, taps and SRAMs. The
# floorplan of the first synthesis of the frozen lane count held 8,325 um2 of
# cells, taps and SRAMs, for a side of 125.3 um, rounded up to 2.16 j + 1.08
# um. The margin of 1.08 um keeps the rows on the die's 0.27 um grid, and that
# side puts the core's north edge on an M4 track, so the SRAM pins flush with
# it land on tracks.
PART_MARGIN    = 1.08
PART_CORE_SIDE = 126.36
PART_CORE_TOP  = $(shell awk "BEGIN { print $(PART_MARGIN) + $(PART_CORE_SIDE) }")
PART_DIE_SIDE  = $(shell awk "BEGIN { print 2 * $(PART_MARGIN) + $(PART_CORE_SIDE) }")

export DIE_AREA  = 0 0 $(PART_DIE_SIDE) $(PART_DIE_SIDE)
export CORE_AREA = $(PART_MARGIN) $(PART_MARGIN) $(PART_CORE_TOP) $(PART_CORE_TOP)

# The rows are cut 2.16 um around each SRAM, which is its halo.
export MACRO_PLACEMENT_TCL = $(PART_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16

export PDN_TCL      = $(PART_DIR)/pdn.tcl
export POST_PDN_TCL = $(PART_DIR)/pdn_check.tcl

# Every plain flop becomes its scan twin before the power grid, and the chains
# are stitched once the flops have places.
export POST_FLOORPLAN_TCL = $(PART_DIR)/post_floorplan.tcl

# The functional SDC leaves test_mode and scan_en free in this flow only.
export PART_SCAN_FREE = 1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(PART_DIR)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

export PLACE_DENSITY = 0.62

export POST_GLOBAL_PLACE_TCL = $(PART_DIR)/post_global_place.tcl

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

export MAX_ROUTING_LAYER = M6

# Hold inside a block reads a few ps worse in the top's flat timing than alone,
# and run P14 lost 12 ps of hold from global to detailed routing (15 ps of
# margin left 3.2 ps at FF), so the margin is 30 ps.
export HOLD_SLACK_MARGIN  = 30
export SETUP_SLACK_MARGIN = 0

# A tree of BUFx12 estimated on M5 gives about 250 ps of insertion.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL  = $(PART_DIR)/pre_cts.tcl

# Port budgets follow the tree, so the SDC is read again once it is built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PART_DIR)/post_cts.tcl

# 1 centres the tree's buffers on their nearest M5 strap pair after the tree
# is built. Off, because run P19 with it missed setup by 3.3 ps on an input
# port's path (pil_data[49]) that run P18 met by 2.5 ps without it.
export PART_CLOCK_ON_STRAPS  ?= 0
export PART_SDC               = $(SDC_FILE)
