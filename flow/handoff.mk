# Hand-off views of both revisions at every level, under build/handoff/LEVEL

.PHONY: handoff $(foreach level,$(LEVELS) cbd_top cbd_counter_eco cbd_top_eco,handoff-views-$(level))

HANDOFF := build/handoff

# Files that every level hands off
# The flow extracts with the platform's one set of RC rules, which serves
# every corner, so the one SPEF is handed off under each corner's name.
# Arguments: design, folder of the layout, folder of the netlist and SPEF,
# hand-off folder
define handoff_files
	rm -rf $(4)
	mkdir -p $(4)
	cp $(2)/final.gds $(4)/$(1).gds
	cp $(3)/final.v $(4)/$(1).v
	for tag in SS TT FF; do cp $(3)/final.spef $(4)/$(1)_$$tag.spef || exit 1; done
	for mode in func shift; do cp constraints/$(1).$$mode.sdc $(4)/$(1).$$mode.sdc || exit 1; done
endef

# Partition views as the routed partition wrote them
# Arguments: design, views folder, hand-off folder
define handoff_partition_views
	cp $(2)/$(1).lef $(3)/$(1).lef
	cp $(2)/$(1)_slow.lib $(3)/$(1)_SS.lib
	cp $(2)/$(1)_typical.lib $(3)/$(1)_TT.lib
	cp $(2)/$(1)_fast.lib $(3)/$(1)_FF.lib
endef

# Top views, one corner per session
# The flow's folders point into the hand-off folder, so that the sessions
# write nothing beside the routed top. The top's configuration has no typical
# corner, so its list is given here and expanded inside the flow's makefile,
# where the platform's lists are known.
# Arguments: hand-off folder, database, SPEF, counter views
handoff_top_orfs = $(call orfs,cbd_top) WORK_HOME=$(CURDIR)/$(1)/logs RESULTS_DIR=$(CURDIR)/$(1)/logs \
	LOG_DIR=$(CURDIR)/$(1)/logs REPORTS_DIR=$(CURDIR)/$(1)/logs OBJECTS_DIR=$(CURDIR)/$(1)/logs \
	COUNTER_VIEWS=$(4) \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(COUNTER_VIEWS)/cbd_counter_typical.lib $$(RANK_VIEWS)/cbd_rank_typical.lib $$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz'

define handoff_top_views
	for corner in slow typical fast; do \
	  $(call handoff_top_orfs,$(1),$(2),$(3),$(4)) run RUN_SCRIPT=$(FLOW_LIB)/handoff_views.tcl \
	    VIEW_CORNER=$$corner HANDOFF_ODB=$(CURDIR)/$(2) HANDOFF_SPEF=$(CURDIR)/$(3) HANDOFF_OUT=$(CURDIR)/$(1) \
	    MODE_SDC=$(CURDIR)/constraints/cbd_top.func.sdc RUN_LOG_NAME_STEM=views_$$corner >/dev/null || exit 1; \
	done
	ls $(1)
endef

# Each rule copies and models what the level's build left; it builds nothing,
# so that the hand-off never gives a partition's layout or views a new date
# after the sign-off (make signoff, or the level's own rules, build them).

# Partitions
handoff-views-cbd_counter:
	$(call handoff_files,cbd_counter,build/cbd_counter,build/cbd_counter,$(HANDOFF)/cbd_counter)
	$(call handoff_partition_views,cbd_counter,build/cbd_counter/views,$(HANDOFF)/cbd_counter)

handoff-views-cbd_rank:
	$(call handoff_files,cbd_rank,build/cbd_rank,build/cbd_rank,$(HANDOFF)/cbd_rank)
	$(call handoff_partition_views,cbd_rank,build/cbd_rank/views,$(HANDOFF)/cbd_rank)

handoff-views-cbd_counter_eco:
	$(call handoff_files,cbd_counter,$(ECO_BUILD),$(ECO_BUILD),$(HANDOFF)/cbd_counter_eco)
	$(call handoff_partition_views,cbd_counter,$(ECO_BUILD)/views,$(HANDOFF)/cbd_counter_eco)

# Top, on the views of the partitions that it was built on
handoff-views-cbd_top:
	$(call handoff_files,cbd_top,build/cbd_top,build/cbd_top,$(HANDOFF)/cbd_top)
	$(call handoff_top_views,$(HANDOFF)/cbd_top,build/cbd_top/final.odb,build/cbd_top/final.spef,$(COUNTER_VIEWS))

# The ECO revision's top has the base top's netlist and parasitics, and its
# models take the ECO counter's views.
handoff-views-cbd_top_eco:
	$(call handoff_files,cbd_top,$(TOP_ECO),build/cbd_top,$(HANDOFF)/cbd_top_eco)
	$(call handoff_top_views,$(HANDOFF)/cbd_top_eco,$(TOP_ECO)/final.odb,build/cbd_top/final.spef,$(CURDIR)/$(ECO_BUILD)/views)

# Every level and revision
handoff:
	$(MAKE) --no-print-directory handoff-views-cbd_counter handoff-views-cbd_rank \
	  handoff-views-cbd_top handoff-views-cbd_counter_eco handoff-views-cbd_top_eco

include tests/handoff/rules.mk
