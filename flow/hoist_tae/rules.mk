# ==============================================================================
# rules.mk : make targets of the hoist_tae top level
# ==============================================================================

FLOW_HOME      ?= /opt/orfs/flow
TOP_CORES      ?= 12
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*
ORFS           ?= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  FLOW_HOME=$(FLOW_HOME) \
                  "DONT_USE_CELLS=$(DONT_USE_CELLS)"

TOP_DIR      = flow/hoist_tae
TOP_CONFIG   = $(TOP_DIR)/config.mk
TOP_WORK    ?= build/hoist_tae
TOP_VARIANT ?= base
TOP_RESULTS  = $(TOP_WORK)/results/asap7/hoist_tae/$(TOP_VARIANT)
TOP_LOGS     = $(TOP_WORK)/logs/asap7/hoist_tae/$(TOP_VARIANT)

# Partition abstract (LEF and timing views) from make part-abstract. An earlier
# abstract can stand in, e.g. TOP_PART_VIEWS=build/tae_partition/results/...
TOP_PART_VIEWS ?= build/tae_partition/views

TOP_ORFS = $(ORFS) \
           DESIGN_CONFIG=$(TOP_CONFIG) \
           WORK_HOME=$(TOP_WORK) \
           FLOW_VARIANT=$(TOP_VARIANT) \
           PART_VIEWS=$(TOP_PART_VIEWS) \
           NUM_CORES=$(TOP_CORES)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Synthesis needs no partition views: the partition stays a black box.
.PHONY: top-synth top-floorplan top-place
top-synth:
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v

top-floorplan:
	$(TOP_ORFS) floorplan

top-place:
	$(TOP_ORFS) place

# Timing repair after the tree and after global routing runs with one corner
# loaded a session: setup and slew at the slow corner, then hold at the fast.
TOP_REPAIR = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/repair_corner.tcl

.PHONY: top-cts top-grt top-route top-final
top-cts: $(TOP_RESULTS)/4_cts.repaired

$(TOP_RESULTS)/4_1_cts.odb: FORCE
	$(TOP_ORFS) $@

$(TOP_RESULTS)/4_2_cts_setup.odb: $(TOP_RESULTS)/4_1_cts.odb $(TOP_DIR)/repair_corner.tcl
	$(TOP_REPAIR) RUN_LOG_NAME_STEM=4_2_cts_setup CORNERS=slow \
	  TOP_REPAIR_KIND=setup TOP_REPAIR_STAGE=cts \
	  TOP_REPAIR_IN=4_1_cts.odb TOP_REPAIR_SDC=4_cts.sdc TOP_REPAIR_OUT=4_2_cts_setup.odb

$(TOP_RESULTS)/4_3_cts_hold.odb: $(TOP_RESULTS)/4_2_cts_setup.odb
	$(TOP_REPAIR) RUN_LOG_NAME_STEM=4_3_cts_hold CORNERS=fast \
	  TOP_REPAIR_KIND=hold TOP_REPAIR_STAGE=cts \
	  TOP_REPAIR_IN=4_2_cts_setup.odb TOP_REPAIR_SDC=4_cts.sdc TOP_REPAIR_OUT=4_3_cts_hold.odb

# The repaired tree stage stands in for the flow's 4_cts.odb, which global
# routing reads.
$(TOP_RESULTS)/4_cts.repaired: $(TOP_RESULTS)/4_3_cts_hold.odb
	$(TOP_ORFS) $(TOP_RESULTS)/4_cts.odb
	cp $< $(TOP_RESULTS)/4_cts.odb
	touch $@

# Global routing and its repair at the slow corner, then a session at the
# fast corner that routes again and repairs hold.
top-grt: $(TOP_RESULTS)/5_1_grt.repaired

$(TOP_RESULTS)/5_1_grt.repaired: $(TOP_RESULTS)/4_cts.repaired $(TOP_DIR)/pre_global_route.tcl
	$(TOP_ORFS) $(TOP_RESULTS)/5_1_grt.odb CORNERS=slow
	$(TOP_REPAIR) RUN_LOG_NAME_STEM=5_1_grt_hold CORNERS=fast \
	  TOP_REPAIR_KIND=hold TOP_REPAIR_STAGE=grt \
	  TOP_REPAIR_IN=5_1_grt.odb TOP_REPAIR_SDC=5_1_grt.sdc TOP_REPAIR_OUT=5_1_grt.odb
	touch $@

# What is left after detailed routing is repaired on extracted parasitics:
# hold at the fast corner first, then slew, setup and the slow corner's hold,
# each in a session of its own, and the top is then routed again.
TOP_ECO_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/eco_corner.tcl TOP_DIR=$(TOP_DIR)
TOP_ECO     = $(TOP_ECO_RUN) TOP_HOLD_MARGIN_PS=10
# The second round's FF sessions repair hold to 15 ps. The route after them
# took a spine path from at least +10.0 ps to +0.7 ps in sign-off (run T14),
# and the third round has no cell on that path to swap.
TOP_ECO_FF  = $(TOP_ECO_RUN) TOP_HOLD_MARGIN_PS=15
TOP_EXTRACT = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/eco_extract.tcl

# Detailed routing, then a check that no instance name holds a bare bracket.
# The routed database is kept as 5_2_route_drt.odb, which the ECO reads, so
# that the ECO can be run again without routing again.
$(TOP_RESULTS)/5_2_route_drt.odb: $(TOP_RESULTS)/5_1_grt.repaired $(TOP_DIR)/check_names.tcl
	$(TOP_ORFS) $(TOP_RESULTS)/5_2_route.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/check_names.tcl RUN_LOG_NAME_STEM=5_2_route_names \
	  TOP_NAMES_IN=5_2_route.odb
	cp $(TOP_RESULTS)/5_2_route.odb $@

# Both ECO sessions read this extraction of the routed top (one set of
# extraction rules serves every corner of the kit).
$(TOP_RESULTS)/5_2_route_drt.spef: $(TOP_RESULTS)/5_2_route_drt.odb $(TOP_DIR)/eco_extract.tcl
	$(TOP_EXTRACT) RUN_LOG_NAME_STEM=5_2_route_extract_drt CORNERS=slow \
	  TOP_EXTRACT_IN=5_2_route_drt.odb TOP_REPAIR_SDC=5_1_grt.sdc

# axi_clk's mean offset and the divider pads' delay at SS and FF on the routed
# top, one corner a session, for the first round's divider edit
$(TOP_RESULTS)/divider_fast.fig: $(TOP_RESULTS)/5_2_route_drt.spef $(TOP_DIR)/divider_report.tcl \
                                 constraints/hoist_tae.func.sdc
	cp constraints/hoist_tae.func.sdc $(TOP_RESULTS)/5_2_route_func.sdc
	$(foreach corner,slow fast,\
	  $(TOP_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(TOP_DIR)/divider_report.tcl RUN_LOG_NAME_STEM=5_2_route_divider_$(corner) \
	    CORNERS=$(corner) TOP_PROBE_IN=5_2_route_drt.odb TOP_PROBE_SDC=5_2_route_func.sdc \
	    TOP_PROBE_SPEF=5_2_route_drt.spef TOP_PROBE_FIGURES=divider_$(corner).fig \
	    "TOP_PROBE_PINS=$(TOP_DIVIDER_PINS)" &&) true

$(TOP_RESULTS)/5_2_route_hold.odb: $(TOP_RESULTS)/divider_fast.fig $(TOP_DIR)/eco_corner.tcl \
                                    flow/common/gate_arc_copy.py
	rm -f $(TOP_RESULTS)/5_2_route_drt.nets
	$(TOP_ECO) RUN_LOG_NAME_STEM=5_2_route_eco_hold CORNERS=fast TOP_REPAIR_KIND=hold \
	  TOP_ECO_EDITS=divider TOP_REPAIR_IN=5_2_route_drt.odb TOP_REPAIR_SPEF=5_2_route_drt.spef \
	  TOP_REPAIR_SDC=5_1_grt.sdc TOP_REPAIR_OUT=5_2_route_hold.odb

$(TOP_RESULTS)/5_2_route_setup.odb: $(TOP_RESULTS)/5_2_route_hold.odb $(TOP_DIR)/spef_drop_nets.py
	$(TOP_ECO) RUN_LOG_NAME_STEM=5_2_route_eco_setup CORNERS=slow TOP_REPAIR_KIND=setup \
	  TOP_REPAIR_IN=5_2_route_hold.odb TOP_REPAIR_SPEF=5_2_route_drt.spef \
	  TOP_REPAIR_SDC=5_1_grt.sdc TOP_REPAIR_OUT=5_2_route_setup.odb

# An incremental detailed route of the repaired top stopped on DRT-1231 in
# every try of run T07 that was not stopped by hand, so the route stage
# routes every net again on the kept guides (64 minutes on 12 threads in run
# T08).
$(TOP_RESULTS)/5_2_route_eco.odb: $(TOP_RESULTS)/5_2_route_setup.odb $(TOP_DIR)/eco_route.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=5_2_route_eco_route \
	  TOP_ROUTE_IN=5_2_route_setup.odb TOP_REPAIR_SDC=5_1_grt.sdc TOP_ROUTE_OUT=5_2_route_eco.odb

# A second round (run T09) repairs what the sign-off of the first round's
# result (run T08) still found: hold in the shift mode, at FF and at SS, and
# then hold at FF and setup at SS in the func mode, on the extraction of the
# first round's route. Its sessions leave the guides alone
# (TOP_ECO_GRT=none) and its route stage routes the top globally again
# (TOP_ROUTE_GRT=full): in run B05 the incremental global route of its first
# session stayed over 60 minutes in maze routing.
TOP_SHIFT_SDC = constraints/hoist_tae.shift.sdc
$(TOP_RESULTS)/5_2_route_eco.spef: $(TOP_RESULTS)/5_2_route_eco.odb
	$(TOP_EXTRACT) RUN_LOG_NAME_STEM=5_2_route_extract_eco CORNERS=slow \
	  TOP_EXTRACT_IN=5_2_route_eco.odb TOP_REPAIR_SDC=5_1_grt.sdc

$(TOP_RESULTS)/5_2_route_eco2_sff.odb: $(TOP_RESULTS)/5_2_route_eco.spef $(TOP_SHIFT_SDC)
	rm -f $(TOP_RESULTS)/5_2_route_eco.nets
	cp $(TOP_SHIFT_SDC) $(TOP_RESULTS)/5_2_route_shift.sdc
	$(TOP_ECO_FF) RUN_LOG_NAME_STEM=5_2_route_eco2_sff TOP_ECO_GRT=none CORNERS=fast TOP_REPAIR_KIND=hold \
	  TOP_REPAIR_IN=5_2_route_eco.odb TOP_REPAIR_SPEF=5_2_route_eco.spef \
	  TOP_REPAIR_SDC=5_2_route_shift.sdc TOP_REPAIR_OUT=5_2_route_eco2_sff.odb

$(TOP_RESULTS)/5_2_route_eco2_sss.odb: $(TOP_RESULTS)/5_2_route_eco2_sff.odb
	$(TOP_ECO) RUN_LOG_NAME_STEM=5_2_route_eco2_sss TOP_ECO_GRT=none CORNERS=slow TOP_REPAIR_KIND=hold \
	  TOP_REPAIR_IN=5_2_route_eco2_sff.odb TOP_REPAIR_SPEF=5_2_route_eco.spef \
	  TOP_REPAIR_SDC=5_2_route_shift.sdc TOP_REPAIR_OUT=5_2_route_eco2_sss.odb

$(TOP_RESULTS)/5_2_route_eco2_hold.odb: $(TOP_RESULTS)/5_2_route_eco2_sss.odb
	$(TOP_ECO_FF) RUN_LOG_NAME_STEM=5_2_route_eco2_hold TOP_ECO_GRT=none CORNERS=fast TOP_REPAIR_KIND=hold \
	  TOP_REPAIR_IN=5_2_route_eco2_sss.odb TOP_REPAIR_SPEF=5_2_route_eco.spef \
	  TOP_REPAIR_SDC=5_1_grt.sdc TOP_REPAIR_OUT=5_2_route_eco2_hold.odb

$(TOP_RESULTS)/5_2_route_eco2_setup.odb: $(TOP_RESULTS)/5_2_route_eco2_hold.odb
	$(TOP_ECO) RUN_LOG_NAME_STEM=5_2_route_eco2_setup TOP_ECO_GRT=none CORNERS=slow TOP_REPAIR_KIND=setup \
	  TOP_REPAIR_IN=5_2_route_eco2_hold.odb TOP_REPAIR_SPEF=5_2_route_eco.spef \
	  TOP_REPAIR_SDC=5_1_grt.sdc TOP_REPAIR_OUT=5_2_route_eco2_setup.odb

$(TOP_RESULTS)/5_2_route_eco2.odb: $(TOP_RESULTS)/5_2_route_eco2_setup.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=5_2_route_eco2_route TOP_ROUTE_GRT=full \
	  TOP_ROUTE_IN=5_2_route_eco2_setup.odb TOP_REPAIR_SDC=5_1_grt.sdc TOP_ROUTE_OUT=5_2_route_eco2.odb

# A third round (run T10) changes no wire: it swaps cells between their
# threshold flavours, which share outline and pins, on the paths that the
# sign-off of the second round (run T09) left below target: setup at SS in
# the func mode to 20 ps (the flat timing read the pilot inputs' clock-gate
# enables 11.4 to 11.8 ps worse than the top's sign-off, from the port
# delays' reference register), then hold at FF in the shift and func modes
# and at SS in the shift mode to 3 ps, and last a check of setup at SS, which
# takes back any hold swap that left a path below its target. Every session
# reads the full extraction of the second round's route and the source SDC
# of its mode.
TOP_FUNC_SDC = constraints/hoist_tae.func.sdc
TOP_VT       = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/eco_vt.tcl TOP_VT_LIST=5_2_route_eco3.swaps \
               TOP_VT_SPEF=5_2_route_eco2.spef
$(TOP_RESULTS)/5_2_route_eco2.spef: $(TOP_RESULTS)/5_2_route_eco2.odb
	$(TOP_EXTRACT) RUN_LOG_NAME_STEM=5_2_route_extract_eco2 CORNERS=slow \
	  TOP_EXTRACT_IN=5_2_route_eco2.odb TOP_REPAIR_SDC=5_1_grt.sdc

# The third round's first session also sets the divider pads' threshold
# flavours, from a probe of each corner on the second round's route and
# extraction: flat timing of run T12 read axi_clk's mean offset at +27.3 ps
# at SS with the pad count that the first round had set before two full
# routes.
$(TOP_RESULTS)/divider3_fast.fig: $(TOP_RESULTS)/5_2_route_eco2.spef $(TOP_DIR)/divider_report.tcl $(TOP_FUNC_SDC)
	cp $(TOP_FUNC_SDC) $(TOP_RESULTS)/5_2_route_func.sdc
	$(foreach corner,slow fast,\
	  $(TOP_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(TOP_DIR)/divider_report.tcl RUN_LOG_NAME_STEM=5_2_route_divider3_$(corner) \
	    CORNERS=$(corner) TOP_PROBE_IN=5_2_route_eco2.odb TOP_PROBE_SDC=5_2_route_func.sdc \
	    TOP_PROBE_SPEF=5_2_route_eco2.spef TOP_PROBE_FIGURES=divider3_$(corner).fig \
	    "TOP_PROBE_PINS=$(TOP_DIVIDER_PINS)" &&) true

$(TOP_RESULTS)/5_2_route_eco3_sss.odb: $(TOP_RESULTS)/divider3_fast.fig $(TOP_DIR)/eco_vt.tcl flow/common/gate_arc_copy.py \
                                       $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)
	cp $(TOP_FUNC_SDC) $(TOP_RESULTS)/5_2_route_func.sdc
	cp $(TOP_SHIFT_SDC) $(TOP_RESULTS)/5_2_route_shift.sdc
	rm -f $(TOP_RESULTS)/5_2_route_eco3.swaps
	$(TOP_VT) RUN_LOG_NAME_STEM=5_2_route_eco3_sss CORNERS=slow TOP_VT_KIND=setup TOP_VT_TARGET=20 \
	  TOP_VT_EDITS=divider TOP_VT_FIGURES=divider3 \
	  TOP_VT_IN=5_2_route_eco2.odb TOP_VT_SDC=5_2_route_func.sdc TOP_VT_OUT=5_2_route_eco3_sss.odb

$(TOP_RESULTS)/5_2_route_eco3_hff_shift.odb: $(TOP_RESULTS)/5_2_route_eco3_sss.odb
	$(TOP_VT) RUN_LOG_NAME_STEM=5_2_route_eco3_hff_shift CORNERS=fast TOP_VT_KIND=hold TOP_VT_TARGET=5 \
	  TOP_VT_IN=5_2_route_eco3_sss.odb TOP_VT_SDC=5_2_route_shift.sdc TOP_VT_OUT=5_2_route_eco3_hff_shift.odb

$(TOP_RESULTS)/5_2_route_eco3_hff_func.odb: $(TOP_RESULTS)/5_2_route_eco3_hff_shift.odb
	$(TOP_VT) RUN_LOG_NAME_STEM=5_2_route_eco3_hff_func CORNERS=fast TOP_VT_KIND=hold TOP_VT_TARGET=5 \
	  TOP_VT_IN=5_2_route_eco3_hff_shift.odb TOP_VT_SDC=5_2_route_func.sdc TOP_VT_OUT=5_2_route_eco3_hff_func.odb

$(TOP_RESULTS)/5_2_route_eco3_hss_shift.odb: $(TOP_RESULTS)/5_2_route_eco3_hff_func.odb
	$(TOP_VT) RUN_LOG_NAME_STEM=5_2_route_eco3_hss_shift CORNERS=slow TOP_VT_KIND=hold TOP_VT_TARGET=3 \
	  TOP_VT_IN=5_2_route_eco3_hff_func.odb TOP_VT_SDC=5_2_route_shift.sdc TOP_VT_OUT=5_2_route_eco3_hss_shift.odb

$(TOP_RESULTS)/5_2_route_eco3.odb: $(TOP_RESULTS)/5_2_route_eco3_hss_shift.odb
	$(TOP_VT) RUN_LOG_NAME_STEM=5_2_route_eco3_sss_check CORNERS=slow TOP_VT_KIND=setup TOP_VT_TARGET=20 TOP_VT_FIX=0 \
	  TOP_VT_IN=5_2_route_eco3_hss_shift.odb TOP_VT_SDC=5_2_route_func.sdc TOP_VT_OUT=5_2_route_eco3.odb

# A fourth round (run B05) changes no wire either: it swaps the driver of
# every pin over its slew limit at SS one flavour faster (eco_slew.tcl), on
# the third round's database and the second round's extraction, and makes
# the named swaps of TOP_ECO4_NAMED. Flat timing of run B05 read hold on
# axi_clk_out in the shift mode at FF at -2.05 ps against the mean arrival
# of the flat netlist's registers, which the top's sign-off does not see;
# its port buffer at R instead of L delays the pin by 3.7 ps at FF.
TOP_ECO4_NAMED ?= output925:BUFx2_ASAP7_75t_R
$(TOP_RESULTS)/5_2_route_eco4.odb: $(TOP_RESULTS)/5_2_route_eco3.odb $(TOP_DIR)/eco_slew.tcl $(TOP_FUNC_SDC) $(TOP_DIR)/rules.mk
	cp $(TOP_FUNC_SDC) $(TOP_RESULTS)/5_2_route_func.sdc
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/eco_slew.tcl RUN_LOG_NAME_STEM=5_2_route_eco4_slew CORNERS=slow \
	  TOP_SLEW_IN=5_2_route_eco3.odb TOP_SLEW_SDC=5_2_route_func.sdc TOP_SLEW_SPEF=5_2_route_eco2.spef \
	  TOP_SLEW_OUT=5_2_route_eco4.odb "TOP_SLEW_NAMED=$(TOP_ECO4_NAMED)"

# TOP_ROUTE_ECO: 0, the routed database as detailed routing left it; 1, the
# first ECO round; 2, the first two; 3, the first three; 4, all four.
TOP_ROUTE_ECO ?= 4
TOP_ECO_LAST = $(word $(TOP_ROUTE_ECO),5_2_route_eco.odb 5_2_route_eco2.odb 5_2_route_eco3.odb 5_2_route_eco4.odb)
ifeq ($(TOP_ROUTE_ECO),0)
TOP_ECO_LAST = 5_2_route_drt.odb
endif

# The stamp names the database that it copied, so that a change of
# TOP_ROUTE_ECO makes the copy again.
$(TOP_RESULTS)/5_2_route.eco: $(TOP_RESULTS)/$(TOP_ECO_LAST) FORCE
	@if [ "$$(cat $@ 2>/dev/null)" != "$(TOP_ECO_LAST)" ] || [ $< -nt $@ ]; then \
	  set -e; \
	  cp $< $(TOP_RESULTS)/5_2_route.odb; \
	  echo $(TOP_ECO_LAST) > $@; \
	fi

top-route: $(TOP_RESULTS)/5_2_route.eco
	$(TOP_ORFS) route

# fill, 6_final.odb and 6_final.gds
top-final: top-route
	$(TOP_ORFS) finish

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Stage of the database that the reports read, e.g. TOP_STAGE=2_floorplan
TOP_STAGE ?= 3_place

# Each mode's SDC read alone on the synthesized netlist: any warning or error
# while the SDC is read fails the target.
TOP_MODES    = func shift
TOP_SDC_DIR ?= constraints

.PHONY: top-sdc
top-sdc:
	$(foreach mode,$(TOP_MODES),\
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/sdc_check.tcl RUN_LOG_NAME_STEM=sdc_$(mode) \
	    TOP_SDC=$(TOP_SDC_DIR)/hoist_tae.$(mode).sdc && \
	  ! sed -n '/^SDC_READ_BEGIN/,/^SDC_READ_END/p' $(TOP_LOGS)/sdc_$(mode).log | grep -iE 'warning|error' &&) true

.PHONY: top-bumps top-ir top-spine top-timing top-image
top-bumps:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/bumps.tcl \
	  RUN_LOG_NAME_STEM=bumps_$(TOP_STAGE) TOP_STAGE=$(TOP_STAGE)

top-ir: top-bumps
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/ir_estimate.tcl \
	  RUN_LOG_NAME_STEM=ir_$(TOP_STAGE) TOP_STAGE=$(TOP_STAGE)

top-spine:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/spine_report.tcl \
	  RUN_LOG_NAME_STEM=spine_$(TOP_STAGE) TOP_STAGE=$(TOP_STAGE)

top-timing:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/timing_report.tcl \
	  RUN_LOG_NAME_STEM=timing_$(TOP_STAGE) TOP_STAGE=$(TOP_STAGE)

top-image:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/save_image.tcl \
	  RUN_LOG_NAME_STEM=image_$(TOP_STAGE) TOP_STAGE=$(TOP_STAGE)

.PHONY: top-clean
top-clean:
	rm -rf $(TOP_WORK)/*/asap7/hoist_tae/$(TOP_VARIANT)

# Stage delays of axi_clk's source path at SS and FF, beside the trunk's:
# logs/.../divider_slow.log and divider_fast.log. By default on the third ECO
# round's database (its wires are the second round's, whose extraction it
# reads); TOP_DIVIDER_SPEF=none estimates the wires of an earlier stage.
TOP_DIVIDER_IN   ?= 5_2_route_eco3.odb
TOP_DIVIDER_SDC  ?= 5_2_route_func.sdc
TOP_DIVIDER_SPEF ?= 5_2_route_eco2.spef
TOP_DIVIDER_PINS ?= core_clk_trunk_1/A core_clk_trunk_1/Y core_clk_trunk_2/Y core_clk_divider_pad_1/Y \
                    u_divider/u_divide_gate/CLK u_divider/u_divide_gate/GCLK axi_clk_registers_root/Y \
                    core_clk_west_1/Y core_clk_column_1/Y
.PHONY: top-divider
top-divider:
	$(foreach corner,slow fast,\
	  $(TOP_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(TOP_DIR)/divider_report.tcl RUN_LOG_NAME_STEM=divider_$(corner) \
	    CORNERS=$(corner) TOP_PROBE_IN=$(TOP_DIVIDER_IN) TOP_PROBE_SDC=$(TOP_DIVIDER_SDC) \
	    TOP_PROBE_SPEF=$(TOP_DIVIDER_SPEF) "TOP_PROBE_PINS=$(TOP_DIVIDER_PINS)" &&) true
