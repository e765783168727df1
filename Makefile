# Partition physical design on the flow's stock stages

FLOW_HOME ?= /opt/orfs/flow
# Threads of each level. A run repeats exactly only at the same count.
THREADS_cbd_counter := 6
THREADS_cbd_rank := 6
THREADS_cbd_top := 12
threads = $(or $(THREADS),$(THREADS_$(1)),4)
LEVELS := cbd_counter cbd_rank
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_LIB := $(CURDIR)/flow/lib

# The platform overwrites DONT_USE_CELLS, so it is set here. DFFHQx4 has no
# scan twin, so flops must map to DFFHQN, and RVT is read only for the port
# driver of the constraints.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

CONFIG = $(or $(CHECK_CONFIG),$(CURDIR)/flow/$(1)/config.mk)

# The flow's own makefile writes some results as side effects of others, so
# it always runs one step at a time, also under make -j.
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(call CONFIG,$(1)) \
	WORK_HOME=$(CURDIR)/build/$(1) \
	RESULTS_DIR=$(CURDIR)/build/$(1)/results \
	LOG_DIR=$(CURDIR)/build/$(1)/logs \
	REPORTS_DIR=$(CURDIR)/build/$(1)/reports \
	OBJECTS_DIR=$(CURDIR)/build/$(1)/objects \
	NUM_CORES=$(call threads,$(1)) \
	DONT_USE_CELLS='$(DONT_USE)'

count = ODB=$(CURDIR)/build/$(1)/results/$(2).odb COUNT_REPORT=$(CURDIR)/build/$(1)/reports/cells_$(3).txt \
	openroad -no_splash -threads $(call threads,$(1)) -exit $(FLOW_LIB)/count_cells.tcl >/dev/null && \
	cat build/$(1)/reports/cells_$(3).txt

lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	$(PLATFORM_DIR)/lef/fakeram7_256x32.lef

.PHONY: all ci-place

all: $(foreach level,$(LEVELS),abstract-$(level) image-$(level) check-$(level))

# Stages
synth-%:
	$(call orfs,$*) synth
	cp build/$*/results/1_2_yosys.v build/$*/synth.v
	$(call count,$*,1_synth,synth)

floorplan-%: synth-%
	$(call orfs,$*) floorplan

place-%: synth-%
	$(call orfs,$*) place
	$(call count,$*,3_place,place)

# Placed timing of each mode at the slow corner
timing-%: place-%
	for mode in func shift; do \
	  $(call orfs,$*) run RUN_SCRIPT=$(FLOW_LIB)/report_timing.tcl \
	    MODE_SDC=$(CURDIR)/constraints/$*.$$mode.sdc RUN_LOG_NAME_STEM=timing_$$mode >/dev/null || exit 1; \
	  grep -E '^(worst slack|tns)' build/$*/logs/timing_$$mode.log | sed "s/^/$$mode /"; \
	done

# Views for the top: one corner per session
abstract-%: place-%
	for corner in slow fast; do \
	  $(call orfs,$*) run RUN_SCRIPT=$(FLOW_LIB)/abstract.tcl \
	    ABSTRACT_CORNER=$$corner MODE_SDC=$(CURDIR)/constraints/$*.func.sdc \
	    RUN_LOG_NAME_STEM=abstract_$$corner >/dev/null || exit 1; \
	done
	ls build/$*/abstract

image-%: place-%
	echo 'read_db build/$*/results/3_place.odb; write_def build/$*/results/3_place.def' | \
	  openroad -no_splash -exit >/dev/null
	LEF_FILES="$(lefs)" DEF_FILE=build/$*/results/3_place.def PNG_FILE=build/$*/placed.png \
	  klayout -zz -r $(FLOW_LIB)/layout_image.py

# Clock tree, routing and GDS, with both corners loaded
POST_PLACE := CORNERS='slow fast'

cts-%: place-%
	$(call orfs,$*) $(POST_PLACE) cts

route-%: cts-%
	$(call orfs,$*) $(POST_PLACE) route

# Timing ECO on the routed database, once for each route, part of every
# level's build. Each round extracts the routed database in a session that
# writes only the SPEF (flow/lib/eco.tcl), then repairs on it and routes the
# changes in a second session (flow/lib/eco_route.tcl). A second round
# follows while the first one left endpoints below zero or pins over the slew
# limit. A pin that the router finds without access point (DRT-1231) has its
# net routed again in the next attempt.
repair-%: route-%
	if [ ! build/$*/results/5_route.eco -nt build/$*/results/5_3_fillcell.odb ]; then \
	  rm -f build/$*/results/5_5_eco_unroute.txt build/$*/logs/5_4_eco_*.log build/$*/logs/5_5_eco_route_*.log; \
	  for round in 1 2; do \
	    $(call orfs,$*) $(POST_PLACE) run RUN_SCRIPT=$(FLOW_LIB)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round || exit 1; \
	    [ -s build/$*/results/5_4_eco_misses.txt ] || break; \
	    for attempt in 1 2 3 4 0; do \
	      [ $$attempt -gt 0 ] || exit 1; \
	      log=build/$*/logs/5_5_eco_route_$${round}_$$attempt.log; \
	      $(call orfs,$*) $(POST_PLACE) run RUN_SCRIPT=$(FLOW_LIB)/eco_route.tcl \
	        RUN_LOG_NAME_STEM=5_5_eco_route_$${round}_$$attempt && break; \
	      sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log \
	        >build/$*/results/5_5_eco_new_pins.txt; \
	      [ -s build/$*/results/5_5_eco_new_pins.txt ] || exit 1; \
	      cat build/$*/results/5_5_eco_new_pins.txt >>build/$*/results/5_5_eco_unroute.txt; \
	    done; \
	    rm -f build/$*/results/5_5_eco_unroute.txt; \
	    ! grep -q '^eco: nothing repaired' $$log || break; \
	    ! grep -q '^eco after: 0 setup and 0 hold endpoints below zero, 0 pins over the slew limit' $$log || break; \
	  done; \
	  touch build/$*/results/5_route.eco; \
	fi
	grep -h '^eco' build/$*/logs/5_4_eco_*.log build/$*/logs/5_5_eco_route_*.log 2>/dev/null || true

final-%: route-%
	$(call orfs,$*) $(POST_PLACE) finish

final-cbd_counter: repair-cbd_counter
final-cbd_rank: repair-cbd_rank

# Routed database, GDS, netlist, parasitics and constraints under the names
# that the sign-off configuration reads
# A file is copied only when its content changed: a new date on a partition's
# GDS would make the top merge again after its sign-off.
handoff-%: final-%
	for stage in odb gds v spef sdc; do \
	  cmp -s build/$*/results/6_final.$$stage build/$*/final.$$stage || \
	    cp build/$*/results/6_final.$$stage build/$*/final.$$stage || exit 1; \
	done

# Hand-off views of a routed partition, one corner per session
views-%: handoff-%
	for corner in slow typical fast; do \
	  $(call orfs,$*) run RUN_SCRIPT=$(FLOW_LIB)/views.tcl \
	    VIEW_CORNER=$$corner MODE_SDC=$(CURDIR)/constraints/$*.func.sdc \
	    RUN_LOG_NAME_STEM=views_$$corner >/dev/null || exit 1; \
	done
	cp build/$*/views/$*.lef build/$*/final.lef
	cp build/$*/views/$*_slow.lib build/$*/final_SS.lib
	cp build/$*/views/$*_typical.lib build/$*/final_TT.lib
	cp build/$*/views/$*_fast.lib build/$*/final_FF.lib

# Clock arrival at the sinks by gated branch, at the tree (4_cts) or, with
# SKEW_STAGE=6_final, on the routed parasitics
SKEW_STAGE ?= 4_cts
skew-%:
	$(call orfs,$*) $(POST_PLACE) run RUN_SCRIPT=$(FLOW_LIB)/clock_skew.tcl SKEW_STAGE=$(SKEW_STAGE) \
	  $(if $(filter 6_final,$(SKEW_STAGE)),SKEW_SPEF=$(CURDIR)/build/$*/results/6_final.spef) \
	  RUN_LOG_NAME_STEM=skew_$(SKEW_STAGE) >/dev/null
	grep -A400 '^branch' build/$*/logs/skew_$(SKEW_STAGE).log | grep -v '^\[' 

# Picture of the routed level
picture-%: handoff-%
	LEF_FILES="$(lefs) $(if $(filter cbd_top,$*),$(top_views))" DEF_FILE=build/$*/results/6_final.def \
	  PNG_FILE=build/$*/final.png $(if $(filter cbd_top,$*),PNG_WIDTH=1600) \
	  klayout -zz -r $(FLOW_LIB)/layout_image.py

# Full sign-off of a level, after its layout
# SIGNOFF_ARGS = --record renews runs/signoff.csv after a change that moves
# the main figures.
signoff-%:
	signoff run signoff/$*.toml --out build/signoff/$* $(SIGNOFF_ARGS)

# Every level and revision from the RTL to GDS, the full sign-off of each,
# and the project's own checks, in four phases:
# 1. the counter (then its sign-off, the ACL-drop revision and its sign-off)
#    beside the rank (then its sign-off); each partition's sign-off follows
#    its last merge, and nothing later touches a partition's layout;
# 2. the top on the routed partitions' views;
# 3. the sign-off of both tops, beside the own checks that read netlists and
#    databases only;
# 4. the own checks that read the tops' sign-off results, and the hand-off
#    views of every level and revision.
# A failing sign-off or check does not stop the others; a failing build stops
# what needs it. Each phase prints its start time.
SIGNOFF_RECORD ?= --record
signoff_level = $(MAKE) --no-print-directory signoff-$(1) SIGNOFF_ARGS="$(SIGNOFF_RECORD) -j $(2)"
phase = echo "signoff: phase $(1) at $$(date -u '+%Y-%m-%d %H:%M:%S') UTC"

.PHONY: signoff signoff-counter-branch signoff-rank-branch signoff-top-branch \
	signoff-top-eco-branch signoff-netlist-checks signoff-result-checks

signoff:
	$(call phase,1 partitions)
	$(MAKE) --no-print-directory -j2 -k signoff-counter-branch signoff-rank-branch; \
	status=$$?; \
	[ -f build/cbd_counter/final_FF.lib ] && [ -f build/cbd_rank/final_FF.lib ] || exit 1; \
	$(call phase,2 top); \
	$(MAKE) --no-print-directory handoff-cbd_top picture-cbd_top || exit 1; \
	$(call phase,3 top sign-off); \
	$(MAKE) --no-print-directory -j3 -k signoff-top-branch signoff-top-eco-branch signoff-netlist-checks || status=1; \
	$(call phase,4 result checks and hand-off); \
	$(MAKE) --no-print-directory -k signoff-result-checks || status=1; \
	$(call phase,end); \
	exit $$status

signoff-counter-branch:
	$(MAKE) --no-print-directory views-cbd_counter picture-cbd_counter
	status=0; \
	$(call signoff_level,cbd_counter,4) || status=1; \
	$(MAKE) --no-print-directory eco-cbd_counter || exit 1; \
	$(call signoff_level,cbd_counter_eco,4) || status=1; \
	exit $$status

signoff-rank-branch:
	$(MAKE) --no-print-directory views-cbd_rank picture-cbd_rank
	$(call signoff_level,cbd_rank,3)

signoff-top-branch:
	$(call signoff_level,cbd_top,6)

signoff-top-eco-branch:
	$(MAKE) --no-print-directory eco-top
	$(call signoff_level,cbd_top_eco,6)

# Scan shift, reset, flat timing and targets of both revisions, and their bad inputs
signoff-netlist-checks:
	$(MAKE) --no-print-directory -j1 -k gatesim gatesim-eco flat-sta targets flat-sta-eco targets-eco \
	  gatesim-bad flat-bad

# IR drop, nested pins and the hand-off views with their Liberty check
signoff-result-checks:
	$(MAKE) --no-print-directory -j1 -k ir-top ir-top-eco ir-bad nested-pins nested-pins-eco nested-pins-bad handoff
	$(MAKE) --no-print-directory -j1 -k handoff-check-all handoff-check-bad

# Floorplan and scan targets, then the placement gate, on what is built
check-%:
	$(call orfs,$*) run RUN_SCRIPT=$(FLOW_LIB)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan; \
	floorplan=$$?; \
	$(call orfs,$*) run RUN_SCRIPT=$(FLOW_LIB)/check_place.tcl RUN_LOG_NAME_STEM=check_place && \
	exit $$floorplan

# CI: the main partition through global placement, held to its gate
ci-place:
	$(MAKE) --no-print-directory place-cbd_counter
	$(MAKE) --no-print-directory check-cbd_counter

# Restart a level from a stage whose settings changed
clean-synth-%:
	$(call orfs,$*) clean_synth clean_floorplan clean_place clean_cts clean_route clean_finish

clean-floorplan-%:
	$(call orfs,$*) clean_floorplan clean_place clean_cts clean_route clean_finish

clean-place-%:
	$(call orfs,$*) clean_place clean_cts clean_route clean_finish

clean-cts-%:
	$(call orfs,$*) clean_cts clean_route clean_finish
include flow/cbd_top/rules.mk
include tests/gatesim/rules.mk
include tests/flat/rules.mk
include tests/drc/rules.mk
include tests/ir/rules.mk
include tests/bench/rules.mk
include eco/rules.mk
include flow/handoff.mk

# Checks run on every landing
.PHONY: ci
ci:
	bash tests/ci.sh
