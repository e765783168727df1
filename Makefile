# Partition physical design on the flow's stock stages

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
LEVELS := cbd_counter cbd_rank
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_LIB := $(CURDIR)/flow/lib

# The platform overwrites DONT_USE_CELLS, so it is set here. DFFHQx4 has no
# scan twin, so flops must map to DFFHQN, and RVT is read only for the port
# driver of the constraints.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

CONFIG = $(or $(CHECK_CONFIG),$(CURDIR)/flow/$(1)/config.mk)

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(call CONFIG,$(1)) \
	WORK_HOME=$(CURDIR)/build/$(1) \
	RESULTS_DIR=$(CURDIR)/build/$(1)/results \
	LOG_DIR=$(CURDIR)/build/$(1)/logs \
	REPORTS_DIR=$(CURDIR)/build/$(1)/reports \
	OBJECTS_DIR=$(CURDIR)/build/$(1)/objects \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE)'

count = ODB=$(CURDIR)/build/$(1)/results/$(2).odb COUNT_REPORT=$(CURDIR)/build/$(1)/reports/cells_$(3).txt \
	openroad -no_splash -threads $(THREADS) -exit $(FLOW_LIB)/count_cells.tcl >/dev/null && \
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
	$(call orfs,$*) clean_synth clean_floorplan clean_place

clean-floorplan-%:
	$(call orfs,$*) clean_floorplan clean_place

clean-place-%:
	$(call orfs,$*) clean_place
include flow/cbd_top/rules.mk

# Checks run on every landing
.PHONY: ci
ci:
	bash tests/ci.sh
