# ==============================================================================
# config.mk : ORFS settings of the hoist_tae top level
# ==============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = hoist_tae
export DESIGN_NICKNAME = hoist_tae

TOP_DIR = flow/hoist_tae

# ------------------------------------------------------------------------------
# Hardened partition
# ------------------------------------------------------------------------------

PART_VIEWS    ?= build/tae_partition/views
PART_LEF      ?= $(PART_VIEWS)/tae_partition.lef
PART_SLOW_LIB ?= $(PART_VIEWS)/tae_partition_slow.lib
PART_FAST_LIB ?= $(PART_VIEWS)/tae_partition_fast.lib

PART_GDS      ?= build/tae_partition/results/asap7/tae_partition/base/6_final.gds

export ADDITIONAL_LEFS += $(PART_LEF)
export ADDITIONAL_GDS  += $(PART_GDS)

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# The first Vt named gives the flops and the clock buffers.
export ASAP7_USE_VT  ?= LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_FAST_LIB)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

TOP_VERILOG_FILES ?= $(filter-out rtl/fakeram%,$(sort $(wildcard rtl/*.v)))

export VERILOG_FILES        = $(TOP_VERILOG_FILES)
export SDC_FILE             = constraints/hoist_tae.func.sdc
export SYNTH_SCRIPT         = $(TOP_DIR)/synth.tcl
export SYNTH_HDL_FRONTEND   = slang
export SYNTH_BLACKBOXES     = tae_partition
export SYNTH_HIER_SEPARATOR = /
export ADDER_MAP_FILE       =
export SYNTH_ARGS           = -noabc

# The front end elaborates a black box's body too, so the partition's SRAMs
# must be known cells.
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The die and core are set in floorplan.tcl from the partition's LEF size.
export TOP_CHANNEL_UM ?= 10
export TOP_SPINE_UM   ?= 50
export TOP_MARGIN_UM  ?= 2

export PRE_FLOORPLAN_TCL   = $(TOP_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(TOP_DIR)/tapcell.tcl

# Every plain flop becomes its scan twin before the power grid, and the chains
# are stitched once the flops have places.
export POST_FLOORPLAN_TCL = $(TOP_DIR)/post_floorplan.tcl

# The functional SDC leaves scan_en free in this flow only.
export TOP_SCAN_FREE = 1
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ------------------------------------------------------------------------------
# Power grid and bumps
# ------------------------------------------------------------------------------

export PDN_TCL      = $(TOP_DIR)/pdn.tcl
# M7 straps every 2.7 um: at 10.8 um the top grid alone dropped 2.26% with the
# partitions at their measured 39.4 mW, against its share of 2.0%, and at
# 5.4 um 1.49%. At 2.7 um every partition node dropped 0.7 to 5.8 mV less
# at global routing, with M7 demand at 0.3% and no overflow (run T11).
export TOP_M7_PITCH_UM ?= 2.70
export TOP_MESH_WIDTH_UM ?= 1.600
export TOP_MESH_PITCH_UM ?= 5.60
export POST_PDN_TCL = $(TOP_DIR)/check_grid.tcl

# Bumps on a checkerboard of VDD and VSS, each on a square pad over M9
export TOP_BUMP_PITCH_UM = 50
export TOP_BUMP_PAD_UM   = 16

# Grid estimate at the typical supply, each partition at the power that its
# sign-off measured under the virus load (run P15)
export TOP_IR_VOLTS = 0.70
export TOP_PART_MW  = 39.78

# ------------------------------------------------------------------------------
# Pins and placement
# ------------------------------------------------------------------------------

export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5
export PRE_IO_PLACEMENT_TCL  = $(TOP_DIR)/pins.tcl
export PLACE_PINS_ARGS       = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY        ?= 0.50
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL        = $(TOP_DIR)/pre_resize.tcl
export POST_RESIZE_TCL       = $(TOP_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/check_grid.tcl

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# The builder makes one tree for each column's registers and one for its clock
# gates, and a tree below each gate, all of BUFx12 estimated on M5. The trunk
# from the north pin to the four column points, which also drives the
# partitions and the divider, is built by the tree hooks of BUFx16f 100 um
# apart, one stage fewer than at 70 um.
export CTS_BUF_LIST         = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL          = $(TOP_DIR)/pre_cts.tcl
export TOP_TRUNK_BUFFER     = BUFx16f_ASAP7_75t_L
export TOP_TRUNK_SEGMENT_UM = 100
export TOP_PAD_BUFFER       = BUFx4_ASAP7_75t_L
# The divider's clock gate in LVT, like the trunk's buffers, and the pads that
# bring axi_clk's registers to core_clk's mean, in smaller steps than BUFx4's
export TOP_DIVIDE_GATE      = ICGx4_ASAP7_75t_L
export TOP_DIVIDER_PAD      = BUFx2_ASAP7_75t_L
export TOP_CENTRE_HALF_UM   = 35
# A leaf net of the tree wider than this (half perimeter of its driver and
# registers) is split in two (post_cts.tcl).
export TOP_LEAF_SPAN_UM     = 80
export PART_VIEWS

# Port budgets follow the tree, so the SDC is read again once it is built.
# The repairs after the tree run in sessions of one corner each (rules.mk).
# With a hold margin of 20 ps the fast session after the tree put 9,152
# buffers on 9,408 endpoints, most of them shift paths within one branch at
# -16 to +20 ps. What the routed wires leave is repaired after routing.
export HOLD_SLACK_MARGIN     ?= 5
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_DIR)/post_cts.tcl
export TOP_SDC_FILE           = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Clock nets that drive buffers, inverters or partitions route at double
# spacing, and the register leaf nets at the minimum (pre_global_route.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/pre_global_route.tcl

export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/pre_final_report.tcl

# The divider's clock gate selects axi_clk ahead of its reference pins, where
# report_checks -from may not end, so the stage metrics are left out.
export SKIP_REPORT_METRICS = 1
