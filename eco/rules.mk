# ACL-drop ECO of the counter partition
# The base revision keeps its RTL, scripts and database. The ECO patches a copy
# of the RTL, synthesizes it for the equivalence check, and edits the routed
# base database into the ECO revision.

ECO_BUILD := build/cbd_counter_eco
ECO_BASE := build/cbd_counter
# The flow runs with the ECO's own configuration, which the later
# DESIGN_CONFIG on the command line sets.
eco_orfs = $(call orfs,cbd_counter_eco) DESIGN_CONFIG=$(CURDIR)/eco/config.mk

.PHONY: eco-rtl eco-synth eco-cbd_counter

# Patched copy of the RTL
eco-rtl: build/eco/rtl/cbd_counter.v

build/eco/rtl/cbd_counter.v: eco/acl_drop.patch $(wildcard rtl/*.v rtl/*.vh)
	rm -rf build/eco/rtl
	mkdir -p build/eco
	cp -r rtl build/eco/rtl
	patch -p1 -d build/eco <eco/acl_drop.patch
	touch $@

# Synthesized counter netlist of the patched RTL, with the base settings
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.v: build/eco/rtl/cbd_counter.v eco/config.mk flow/cbd_counter/config.mk \
    flow/lib/partition.mk flow/lib/synth.tcl
	$(eco_orfs) clean_synth synth
	cp $(ECO_BUILD)/results/1_2_yosys.v $@

# Routed base revision, as the hand-off writes it
$(ECO_BASE)/final.odb:
	$(MAKE) --no-print-directory handoff-cbd_counter

# Database ECO on the routed base
# A pin that the router finds without access point (DRT-1231) has its net
# routed again in the next attempt.
$(ECO_BUILD)/results/6_1_fill.odb: $(ECO_BASE)/final.odb $(ECO_BUILD)/synth.v eco/acl_drop.tcl
	cp $(ECO_BASE)/final.odb $(ECO_BUILD)/results/6_base.odb
	cp $(ECO_BASE)/final.sdc $(ECO_BUILD)/results/6_base.sdc
	cp $(ECO_BASE)/final.spef $(ECO_BUILD)/results/6_base.spef
	rm -f $(ECO_BUILD)/results/eco_unroute.txt
	for attempt in 1 2 3 4 0; do \
	  [ $$attempt -gt 0 ] || exit 1; \
	  $(eco_orfs) $(POST_PLACE) ECO_NETLIST=$(CURDIR)/$(ECO_BUILD)/synth.v \
	    run RUN_SCRIPT=$(CURDIR)/eco/acl_drop.tcl RUN_LOG_NAME_STEM=eco_$$attempt && break; \
	  sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	    $(ECO_BUILD)/logs/eco_$$attempt.log >$(ECO_BUILD)/results/eco_new_pins.txt; \
	  [ -s $(ECO_BUILD)/results/eco_new_pins.txt ] || exit 1; \
	  cat $(ECO_BUILD)/results/eco_new_pins.txt >>$(ECO_BUILD)/results/eco_unroute.txt; \
	done
	cp $(ECO_BUILD)/results/6_base.sdc $(ECO_BUILD)/results/6_1_fill.sdc
	grep -h '^eco' $(ECO_BUILD)/logs/eco_*.log

# Final database, netlist, parasitics and GDS of the ECO revision
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/results/6_1_fill.odb
	$(eco_orfs) $(POST_PLACE) do-6_report do-gds
	cp $(ECO_BUILD)/results/6_final.gds $(ECO_BUILD)/final.gds
	cp $(ECO_BUILD)/results/6_final.v $(ECO_BUILD)/final.v
	cp $(ECO_BUILD)/results/6_final.spef $(ECO_BUILD)/final.spef
	cp $(ECO_BUILD)/results/6_1_fill.sdc $(ECO_BUILD)/final.sdc
	cp $(ECO_BUILD)/results/6_final.odb $@

# Hand-off views of the ECO revision, one corner per session
$(ECO_BUILD)/final_FF.lib: $(ECO_BUILD)/final.odb
	for corner in slow typical fast; do \
	  $(eco_orfs) run RUN_SCRIPT=$(FLOW_LIB)/views.tcl \
	    VIEW_CORNER=$$corner MODE_SDC=$(CURDIR)/constraints/cbd_counter.func.sdc \
	    RUN_LOG_NAME_STEM=views_$$corner >/dev/null || exit 1; \
	done
	cp $(ECO_BUILD)/views/cbd_counter.lef $(ECO_BUILD)/final.lef
	cp $(ECO_BUILD)/views/cbd_counter_slow.lib $(ECO_BUILD)/final_SS.lib
	cp $(ECO_BUILD)/views/cbd_counter_typical.lib $(ECO_BUILD)/final_TT.lib
	cp $(ECO_BUILD)/views/cbd_counter_fast.lib $@

eco-cbd_counter: eco-rtl $(ECO_BUILD)/final_FF.lib

# Sign-off of the ECO revision, by the Makefile's signoff-% rule
signoff-cbd_counter_eco: eco-cbd_counter

# Top of the ECO revision
# The counter keeps its pins and outline, so the top's routed database,
# netlist, parasitics and constraints are the base revision's. Only the merge
# takes the ECO counter's layout.
TOP_ECO := build/cbd_top_eco
top_eco_orfs = $(call orfs,cbd_top) WORK_HOME=$(CURDIR)/$(TOP_ECO) \
	RESULTS_DIR=$(CURDIR)/$(TOP_ECO)/results LOG_DIR=$(CURDIR)/$(TOP_ECO)/logs \
	REPORTS_DIR=$(CURDIR)/$(TOP_ECO)/reports OBJECTS_DIR=$(CURDIR)/$(TOP_ECO)/objects

.PHONY: eco-top

$(TOP_ECO)/parts/cbd_counter.gds: $(ECO_BUILD)/final.gds $(FLOW_LIB)/gds_prefix.py
	mkdir -p $(@D)
	klayout -b -r $(FLOW_LIB)/gds_prefix.py -rd source=$(CURDIR)/$< -rd target=$(CURDIR)/$@

$(TOP_ECO)/final.gds: $(TOP_ECO)/parts/cbd_counter.gds build/cbd_top/final.odb
	rm -rf $(TOP_ECO)/results
	mkdir -p $(TOP_ECO)/results $(TOP_ECO)/logs $(TOP_ECO)/reports $(TOP_ECO)/objects
	cp build/cbd_top/results/6_final.def build/cbd_top/results/6_final.odb $(TOP_ECO)/results/
	$(top_eco_orfs) ADDITIONAL_GDS="$(CURDIR)/$(TOP_ECO)/parts/cbd_counter.gds $(CURDIR)/build/cbd_top/parts/cbd_rank.gds" do-gds
	cp $(TOP_ECO)/results/6_final.gds $@

build/cbd_top/final.odb:
	$(MAKE) --no-print-directory handoff-cbd_top

# The revision's database is the base top's DEF read on the ECO counter's
# abstract, so that its counters carry the LEF they are merged with.
$(TOP_ECO)/final.odb: $(TOP_ECO)/final.gds $(ECO_BUILD)/final_FF.lib eco/top_relink.tcl
	RELINK_LEFS="$(lefs) $(CURDIR)/$(ECO_BUILD)/views/cbd_counter.lef $(CURDIR)/build/cbd_rank/views/cbd_rank.lef" \
	  RELINK_DEF=$(CURDIR)/$(TOP_ECO)/results/6_final.def RELINK_ODB=$(CURDIR)/$@ \
	  openroad -no_splash -threads 4 -exit eco/top_relink.tcl >$(TOP_ECO)/logs/relink.log 2>&1 || \
	  { tail -n 20 $(TOP_ECO)/logs/relink.log; exit 1; }
	grep '^relink' $(TOP_ECO)/logs/relink.log

eco-top: eco-cbd_counter $(TOP_ECO)/final.gds $(TOP_ECO)/final.odb

# Sign-off of the top's ECO revision, after the ECO counter's own
signoff-cbd_top_eco: eco-top
