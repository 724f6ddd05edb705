# ==============================================================================
# level_checks.mk : SLVT, channel and IR checks across both levels
# ==============================================================================

LEVEL_WORK         ?= build/level_checks
LEVEL_TOP_ODB      ?= $(TOP_RESULTS)/6_final.odb
LEVEL_PART_ODB     ?= $(PART_RESULTS)/6_final.odb
LEVEL_TOP_SIGNOFF  ?= build/signoff/hoist_tae
LEVEL_PART_SIGNOFF ?= build/signoff/tae_partition
LEVEL_IMAGES       ?= doc/images
LEVEL_TIMEOUT      ?= 900
LEVEL_OPENROAD      = timeout $(LEVEL_TIMEOUT) openroad -exit -no_init -threads 1

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# Limits of the design specification, section 7. The IR limit holds at 1.25
# times the virus power, which sign-off measures at 1.0 times.
LEVEL_SLVT_LIMIT    = 35
LEVEL_CHANNEL_LIMIT = 12
LEVEL_IR_LIMIT      = 3.0
LEVEL_IR_SCALE      = 1.25

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The verdict line is read from the report, so a stale report is removed first.
define level_verdict
	grep -q '^$(1) .* PASS$$' $(LEVEL_WORK)/$(2)
endef

.PHONY: slvt-share channel-widths ir-total ir-maps
slvt-share:
	mkdir -p $(LEVEL_WORK)
	rm -f $(LEVEL_WORK)/slvt_share.rpt
	LEVEL_TOP_ODB=$(LEVEL_TOP_ODB) LEVEL_PART_ODB=$(LEVEL_PART_ODB) \
	  LEVEL_SLVT_LIMIT=$(LEVEL_SLVT_LIMIT) LEVEL_REPORT=$(LEVEL_WORK)/slvt_share.rpt \
	  $(LEVEL_OPENROAD) flow/common/check_slvt.tcl > $(LEVEL_WORK)/slvt_share.log 2>&1; \
	  status=$$?; cat $(LEVEL_WORK)/slvt_share.log; [ $$status -eq 0 ]
	$(call level_verdict,slvt-share,slvt_share.rpt)

channel-widths:
	mkdir -p $(LEVEL_WORK)
	rm -f $(LEVEL_WORK)/channel_widths.rpt
	LEVEL_TOP_ODB=$(LEVEL_TOP_ODB) LEVEL_CHANNEL_LIMIT=$(LEVEL_CHANNEL_LIMIT) \
	  LEVEL_REPORT=$(LEVEL_WORK)/channel_widths.rpt \
	  $(LEVEL_OPENROAD) flow/common/check_channels.tcl > $(LEVEL_WORK)/channel_widths.log 2>&1; \
	  status=$$?; cat $(LEVEL_WORK)/channel_widths.log; [ $$status -eq 0 ]
	$(call level_verdict,channel-widths,channel_widths.rpt)

# The top's sign-off map holds each partition as one node. Its drop at the
# strap connections comes from an own analysis of the database that sign-off
# exported, set up from sign-off's IR scripts: first as sign-off ran it,
# which must repeat its map, then with each partition's power drawn over its
# connections, evenly and as the partition's own run drew it. The three
# models run side by side.
LEVEL_IR_WORK = $(LEVEL_WORK)/ir_total
LEVEL_IR_ODB  = $(LEVEL_TOP_SIGNOFF)/layout/final.odb
LEVEL_IR_ARGS = --top $(LEVEL_TOP_SIGNOFF) --partition $(LEVEL_PART_SIGNOFF) \
                --top-odb $(LEVEL_IR_ODB) --work $(LEVEL_IR_WORK)

ir-total:
	rm -rf $(LEVEL_IR_WORK) $(LEVEL_WORK)/ir_total.rpt
	mkdir -p $(LEVEL_IR_WORK)
	for model in node even weighted; do \
	  { timeout $(LEVEL_TIMEOUT) openroad -python -exit -no_init -threads 1 flow/common/ir_total.py solve \
	      $(LEVEL_IR_ARGS) --model $$model > $(LEVEL_IR_WORK)/$$model.log 2>&1; \
	    echo $$? > $(LEVEL_IR_WORK)/$$model.status; } & \
	done; wait
	for model in node even weighted; do \
	  grep -v 'swig/python detected a memory leak' $(LEVEL_IR_WORK)/$$model.log; \
	  [ "$$(cat $(LEVEL_IR_WORK)/$$model.status)" = 0 ] || exit 1; \
	done
	python3 flow/common/ir_total.py total $(LEVEL_IR_ARGS) \
	  --scale $(LEVEL_IR_SCALE) --limit $(LEVEL_IR_LIMIT) \
	  --report $(LEVEL_WORK)/ir_total.rpt > $(LEVEL_WORK)/ir_total.log 2>&1; \
	  status=$$?; cat $(LEVEL_WORK)/ir_total.log; [ $$status -eq 0 ]
	$(call level_verdict,ir-total,ir_total.rpt)

# Pictures of the sign-off maps for the documents. The run names of the
# records label them, so both must be given on the command line.
ir-maps:
	@test -n "$(LEVEL_PART_RUN)" -a -n "$(LEVEL_TOP_RUN)" || \
	  { echo "ir-maps needs LEVEL_PART_RUN and LEVEL_TOP_RUN, the names of the runs"; exit 1; }
	python3 flow/common/ir_maps.py --signoff $(LEVEL_PART_SIGNOFF) --run $(LEVEL_PART_RUN) --out $(LEVEL_IMAGES)
	python3 flow/common/ir_maps.py --signoff $(LEVEL_TOP_SIGNOFF) --run $(LEVEL_TOP_RUN) --top --out $(LEVEL_IMAGES)

# ------------------------------------------------------------------------------
# Hot spots
# ------------------------------------------------------------------------------

# Hot spots of both levels' sign-off maps and of ir-total's rows, with facts
# on their causes. The ir-total report must come from the same sign-off
# outputs, or the run stops. HOT_POINTS are further places of the top to
# survey beside the spine centre, as x,y in um (248,150 is the worst spine
# cell of the estimate of run T11).
HOT_WORK   ?= build/hot_spots
HOT_POINTS ?= 248,150

.PHONY: hot-spots
hot-spots:
	rm -rf $(HOT_WORK)
	mkdir -p $(HOT_WORK)
	timeout $(LEVEL_TIMEOUT) openroad -python -exit -no_init -threads 1 flow/common/hot_spots.py \
	  --top $(LEVEL_TOP_SIGNOFF) --partition $(LEVEL_PART_SIGNOFF) --ir-total $(LEVEL_WORK)/ir_total.rpt \
	  --scale $(LEVEL_IR_SCALE) --limit $(LEVEL_IR_LIMIT) $(addprefix --point ,$(HOT_POINTS)) \
	  --report $(HOT_WORK)/hot_spots.rpt --table $(HOT_WORK)/hot_spots.tsv > $(HOT_WORK)/hot_spots.log 2>&1; \
	  status=$$?; grep -v 'swig/python detected a memory leak' $(HOT_WORK)/hot_spots.log; [ $$status -eq 0 ]
	grep -q '^hot-spots ' $(HOT_WORK)/hot_spots.rpt

# ------------------------------------------------------------------------------
# Partition feed points
# ------------------------------------------------------------------------------

# The partition's sign-off feeds it at one point every 10.8 um along its M6
# straps. The top's M7 at 2.7 um lands a via every 2.7 um, at one phase for
# each column of partitions. Each set of vias as built is run through the
# partition's sign-off, which must give no larger drop than the configured
# points, so that those points stay the conservative case.
FEEDS_WORK   ?= $(LEVEL_WORK)/partition_feeds
FEEDS_CONFIG ?= signoff/tae_partition.toml
# The top's database whose vias are read: by default the one that the top's
# sign-off read; make signoff names the built one, so that the runs need not
# wait for the top's sign-off.
FEEDS_TOP_ODB ?= $(LEVEL_TOP_SIGNOFF)/layout/final.odb

.PHONY: partition-feeds
partition-feeds:
	rm -rf $(FEEDS_WORK)
	mkdir -p $(FEEDS_WORK)
	timeout $(LEVEL_TIMEOUT) openroad -python -exit -no_init -threads 1 flow/common/partition_feeds.py sets \
	  --top-odb $(FEEDS_TOP_ODB) --config $(FEEDS_CONFIG) --out $(FEEDS_WORK) \
	  > $(FEEDS_WORK)/sets.log 2>&1; status=$$?; cat $(FEEDS_WORK)/sets.log; [ $$status -eq 0 ]
	for config in $(FEEDS_WORK)/feeds_*.toml; do \
	  signoff run $$config --only ir --out $${config%.toml} > $${config%.toml}.log 2>&1 & \
	done; wait
	python3 flow/common/partition_feeds.py compare --config $(FEEDS_CONFIG) \
	  --reference $(LEVEL_PART_SIGNOFF)/report.json --out $(FEEDS_WORK)
	grep -q '^partition-feeds PASS' $(FEEDS_WORK)/compare.rpt
