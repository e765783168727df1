# Top level rules, on the stock stages of the root Makefile

.PHONY: cbd_top check-place-cbd_top

cbd_top: timing-cbd_top image-cbd_top check-place-cbd_top

# Partition views
# The top is built against whatever views are there, and makes them only when
# they are missing: the routed partitions' views, or with TOP_VIEWS = abstract
# the placed partitions' abstracts.
TOP_VIEWS ?= views
export TOP_VIEWS
COUNTER_VIEWS ?= $(CURDIR)/build/cbd_counter/$(TOP_VIEWS)
RANK_VIEWS ?= $(CURDIR)/build/cbd_rank/$(TOP_VIEWS)
top_views = $(COUNTER_VIEWS)/cbd_counter.lef $(RANK_VIEWS)/cbd_rank.lef

synth-cbd_top: $(top_views)

$(COUNTER_VIEWS)/cbd_counter.lef:
	$(MAKE) --no-print-directory $(TOP_VIEWS)-cbd_counter

$(RANK_VIEWS)/cbd_rank.lef:
	$(MAKE) --no-print-directory $(TOP_VIEWS)-cbd_rank

# Partition layouts for the merge, each with its own via names
top_gds = $(foreach level,$(LEVELS),$(CURDIR)/build/cbd_top/parts/$(level).gds)

# The top's last hold and slew misses are repaired by ECO on the routed
# database, ahead of the finish stage.
final-cbd_top: $(top_gds) repair-cbd_top

# The flow's merge does not depend on the partitions' layouts, so a new one
# removes the top's merged GDS.
$(CURDIR)/build/cbd_top/parts/%.gds: build/%/final.gds $(FLOW_LIB)/gds_prefix.py
	mkdir -p $(@D)
	klayout -b -r $(FLOW_LIB)/gds_prefix.py -rd source=$(CURDIR)/$< -rd target=$@
	rm -f build/cbd_top/results/6_1_merged.gds build/cbd_top/results/6_final.gds

# Placement gate, supplies of every partition instance included
check-place-cbd_top:
	$(call orfs,cbd_top) run RUN_SCRIPT=$(FLOW_LIB)/check_place.tcl RUN_LOG_NAME_STEM=check_place

# Picture of the placed top, partitions drawn from their abstracts
image-cbd_top: place-cbd_top
	echo 'read_db build/cbd_top/results/3_place.odb; write_def build/cbd_top/results/3_place.def' | \
	  openroad -no_splash -exit >/dev/null
	LEF_FILES="$(lefs) $(top_views)" DEF_FILE=build/cbd_top/results/3_place.def \
	  PNG_FILE=build/cbd_top/placed.png PNG_WIDTH=1600 PNG_HEIGHT=820 \
	  klayout -zz -r $(FLOW_LIB)/layout_image.py
