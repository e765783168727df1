# Flat timing and the whole-block targets

.PHONY: flat-sta targets flat-bad flat-views

# final: the routed levels' netlists, SPEF and databases. place: netlists and
# placement-estimated SPEF written here from each level's 3_place.odb.
FLAT_STAGE ?= final
FLAT_THREADS ?= 2
FLAT_OUT := $(CURDIR)/build/flat/$(FLAT_STAGE)
flat_levels := cbd_counter cbd_rank cbd_top

ifeq ($(FLAT_STAGE),place)
flat_source = $(FLAT_OUT)/$(1)
flat_database = build/$(1)/results/3_place.odb
flat_views = $(foreach level,$(flat_levels),$(FLAT_OUT)/$(level).v)
else
flat_source = build/$(1)/final
flat_database = build/$(1)/final.odb
flat_views =
endif

# Netlist and SPEF stems and databases of each level, which can be pointed
# elsewhere one by one
FLAT_COUNTER ?= $(call flat_source,cbd_counter)
FLAT_RANK ?= $(call flat_source,cbd_rank)
FLAT_TOP ?= $(call flat_source,cbd_top)
FLAT_COUNTER_DB ?= $(call flat_database,cbd_counter)
FLAT_RANK_DB ?= $(call flat_database,cbd_rank)
FLAT_TOP_DB ?= $(call flat_database,cbd_top)
FLAT_COUNTER_START ?= build/cbd_counter/results/2_floorplan.odb
FLAT_RANK_START ?= build/cbd_rank/results/2_floorplan.odb
flat_netlists = $(FLAT_COUNTER).v $(FLAT_RANK).v $(FLAT_TOP).v

# One session per mode and corner. The last line of its log is the summary.
# Arguments: mode, corner, netlists, top SDC, report stem
flat_session = FLOW_HOME=$(FLOW_HOME) FLAT_STAGE=$(FLAT_STAGE) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	FLAT_VERILOG="$(3)" FLAT_SDC=$(4) FLAT_REPORT=$(5).txt \
	FLAT_SPEF_TOP=$(FLAT_TOP).spef FLAT_SPEF_COUNTER=$(FLAT_COUNTER).spef FLAT_SPEF_RANK=$(FLAT_RANK).spef \
	sta -no_splash -threads $(FLAT_THREADS) -exit tests/flat/flat_sta.tcl >$(5).log 2>&1

flat-views: $(flat_views)

$(CURDIR)/build/flat/place/%.v: build/%/results/3_place.odb
	mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) FLAT_DB=$< FLAT_NETLIST=$@ FLAT_SPEF=$(@:.v=.spef) \
	  openroad -no_splash -threads $(FLAT_THREADS) -exit tests/flat/placed_views.tcl >$(@:.v=.views.log) 2>&1

flat-sta: $(flat_views)
	mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_OUT)/summary.txt
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(call flat_session,$$mode,$$corner,$(flat_netlists),constraints/cbd_top.$$mode.sdc,$(FLAT_OUT)/$${mode}_$$corner) || status=1; \
	    tail -n 1 $(FLAT_OUT)/$${mode}_$$corner.log | tee -a $(FLAT_OUT)/summary.txt; \
	  done; \
	done; \
	exit $$status

# Targets
# TB_LOGS names finished testbench logs to read instead of running the bench.
TB_LOGS ?=
flat_targets = python3 tests/flat/targets.py --counter $(FLAT_COUNTER_DB) --rank $(FLAT_RANK_DB) \
	--top $(FLAT_TOP_DB) --counter-start $(FLAT_COUNTER_START) --rank-start $(FLAT_RANK_START) --work build/flat/tb

targets:
	$(flat_targets) $(if $(TB_LOGS),--logs $(TB_LOGS))

# The ACL-drop revision: the ECO counter's netlist, parasitics and database in
# the four placements, with the base top and rank (the ECO top keeps the base
# top's netlist and parasitics), and the bench logs of the base run
.PHONY: flat-sta-eco targets-eco
flat_eco = FLAT_COUNTER=build/cbd_counter_eco/final FLAT_COUNTER_DB=build/cbd_counter_eco/final.odb
flat-sta-eco:
	$(MAKE) --no-print-directory flat-sta FLAT_STAGE=final $(flat_eco) FLAT_OUT=$(CURDIR)/build/flat/eco
targets-eco:
	$(MAKE) --no-print-directory targets FLAT_STAGE=final $(flat_eco) \
	  TB_LOGS="$(or $(TB_LOGS),build/flat/tb/workload.log build/flat/tb/worst_case.log)"

# Bad inputs
# Each must make its check fail for its own reason: a top-to-partition net
# delayed by a chain of buffers, a shorter core period, a cell that no library
# holds, a missing netlist, a tightened channel limit, and u_counter1 moved
# 5 um east, which widens the channel west of it.
FLAT_BAD := $(CURDIR)/build/flat/bad
flat_bad_pin = u_counter0/in_valid
flat_bench_logs = build/flat/tb/workload.log build/flat/tb/worst_case.log

flat-bad: $(flat_views)
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)
	python3 tests/flat/delay_net.py $(FLAT_TOP).v $(flat_bad_pin) 40 $(FLAT_BAD)/cbd_top.v
	sed 's/-period 943 /-period 400 /' constraints/cbd_top.func.sdc >$(FLAT_BAD)/period.sdc
	! $(call flat_session,func,slow,$(FLAT_COUNTER).v $(FLAT_RANK).v $(FLAT_BAD)/cbd_top.v,constraints/cbd_top.func.sdc,$(FLAT_BAD)/delay)
	tail -n 1 $(FLAT_BAD)/delay.log
	grep -Eq '^FAIL .*boundary setup -' $(FLAT_BAD)/delay.log
	! $(call flat_session,func,slow,$(flat_netlists),$(FLAT_BAD)/period.sdc,$(FLAT_BAD)/period)
	tail -n 1 $(FLAT_BAD)/period.log
	grep -q '^FAIL .*setup slack' $(FLAT_BAD)/period.log
	sed '0,/ BUFx2_ASAP7_75t_L / s// BUFx2_ASAP7_75t_unknown /' $(FLAT_TOP).v >$(FLAT_BAD)/unlinked.v
	! $(call flat_session,func,slow,$(FLAT_COUNTER).v $(FLAT_RANK).v $(FLAT_BAD)/unlinked.v,constraints/cbd_top.func.sdc,$(FLAT_BAD)/unlinked)
	tail -n 1 $(FLAT_BAD)/unlinked.log
	grep -q '^FAIL .*1 unlinked cells' $(FLAT_BAD)/unlinked.log
	! $(call flat_session,func,slow,$(flat_netlists) $(FLAT_BAD)/absent.v,constraints/cbd_top.func.sdc,$(FLAT_BAD)/absent)
	tail -n 1 $(FLAT_BAD)/absent.log
	grep -q '^ERROR missing file' $(FLAT_BAD)/absent.log
	python3 tests/flat/targets.py --bench-only --work build/flat/tb
	sed 's/^\(channel_um *- *\)12$$/\11/' tests/flat/targets.tsv >$(FLAT_BAD)/targets.tsv
	! $(flat_targets) --table $(FLAT_BAD)/targets.tsv --logs $(flat_bench_logs) >$(FLAT_BAD)/limit.txt 2>&1
	grep -q '^channel .*FAIL' $(FLAT_BAD)/limit.txt
	FLAT_DB=$(FLAT_TOP_DB) FLAT_MOVED=$(FLAT_BAD)/cbd_top.odb \
	  openroad -no_splash -threads 1 -exit tests/flat/move_partition.tcl >$(FLAT_BAD)/move.log 2>&1
	! $(flat_targets) --top $(FLAT_BAD)/cbd_top.odb --logs $(flat_bench_logs) >$(FLAT_BAD)/moved.txt 2>&1
	grep -q '^channel u_counter0-u_counter1 .*FAIL' $(FLAT_BAD)/moved.txt
	@echo "flat-bad: every bad input failed its check"
