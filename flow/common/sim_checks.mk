# ==============================================================================
# sim_checks.mk : gate-level simulation checks of the top level
# ==============================================================================

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# Shift through the top's own 8 chains and the 32 chains of its partitions on
# the final netlists. A damaged copy is tried with TOP_SCAN_NETLIST=copy.v and
# TOP_SCAN_REFERENCE set to the trace.log of an intact run.
TOP_SCAN_NETLIST      ?= $(TOP_RESULTS)/6_final.v
TOP_SCAN_PART_NETLIST ?= $(PART_RESULTS)/6_final.v
TOP_SCAN_WORK         ?= $(TOP_WORK)/scan_shift
TOP_SCAN_REFERENCE    ?=

.PHONY: top-scan-sim
top-scan-sim:
	flow/common/scan_shift_sim.sh -d hoist_tae -c 40 -w $(TOP_SCAN_WORK) \
	  $(if $(TOP_SCAN_REFERENCE),-r $(TOP_SCAN_REFERENCE)) $(TOP_SCAN_NETLIST) $(TOP_SCAN_PART_NETLIST)

# ------------------------------------------------------------------------------
# Memory BIST and four-state run
# ------------------------------------------------------------------------------

# Both run in Icarus on the top's final netlist with the partition's final
# netlist in every instance, and the test inputs at 0. A stuck-at-0 bit is
# planted in the SRAM models whose names match, for example with
# TOP_BIST_PLUSARGS=+sram_fault=u_part3.u_profile, and a damaged copy of a
# netlist is run with TOP_GATESIM_NETLIST=copy.v.
TOP_GATESIM_NETLIST      ?= $(TOP_RESULTS)/6_final.v
TOP_GATESIM_PART_NETLIST ?= $(PART_RESULTS)/6_final.v
TOP_GATESIM_WORK         ?= $(TOP_WORK)/gatesim
TOP_BIST_PLUSARGS        ?=

.PHONY: top-bist-sim top-fourstate
top-bist-sim:
	tests/gatesim/netlist_sim.sh -b tests/bist/bist_tb.v -t bist_tb -k BIST -l 1200 \
	  -w $(TOP_GATESIM_WORK)/bist $(foreach plusarg,$(TOP_BIST_PLUSARGS),-p $(plusarg)) \
	  $(TOP_GATESIM_NETLIST) $(TOP_GATESIM_PART_NETLIST)

top-fourstate:
	tests/gatesim/netlist_sim.sh -b tests/fourstate/fourstate_tb.v -t fourstate_tb -k FOURSTATE -l 900 \
	  -w $(TOP_GATESIM_WORK)/fourstate $(TOP_GATESIM_NETLIST) $(TOP_GATESIM_PART_NETLIST)
