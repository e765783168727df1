# Static IR drop of the top with each partition's current spread over its vias

.PHONY: ir-top ir-top-eco ir-bad

IR_ODB ?= build/cbd_top/final.odb
IR_SOURCES ?= signoff/cbd_top.bumps.toml
IR_RESISTANCE ?= tests/ir/resistance.tsv
# none leaves the top's own cells out, as on a floorplan
IR_CELL_POWER ?= build/signoff/cbd_top/power/instances.tsv
IR_COUNTER_REPORT ?= build/signoff/cbd_counter/report.json
IR_RANK_REPORT ?= build/signoff/cbd_rank/report.json
# Power of each partition in mW, empty for its run's logic plus the memory budget
IR_COUNTER_MW ?=
IR_RANK_MW ?=
# The SS corner's supply, where the limits judge power and static IR drop
IR_SUPPLY_V ?= 0.63
IR_LIMIT_PCT ?= $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/cbd_top.limits.toml)
IR_THREADS ?= 2
IR_OUT ?= $(CURDIR)/build/ir

# Two sessions: the scratch copy with its sinks, then the solution on it.
# Arguments: sources file, cell power table, output folder
ir_environment = IR_ODB=$(IR_ODB) IR_SOURCES=$(1) IR_RESISTANCE=$(IR_RESISTANCE) IR_CELL_POWER=$(2) \
	IR_COUNTER_REPORT=$(IR_COUNTER_REPORT) IR_RANK_REPORT=$(IR_RANK_REPORT) \
	IR_COUNTER_MW=$(IR_COUNTER_MW) IR_RANK_MW=$(IR_RANK_MW) \
	IR_SUPPLY_V=$(IR_SUPPLY_V) IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_OUT=$(3)
ir_session = { mkdir -p $(3) && { \
	$(call ir_environment,$(1),$(2),$(3)) openroad -no_splash -threads $(IR_THREADS) -exit tests/ir/scratch.tcl && \
	$(call ir_environment,$(1),$(2),$(3)) openroad -no_splash -threads $(IR_THREADS) -exit tests/ir/ir_top.tcl; \
	} >$(3)/ir_top.log 2>&1; }
ir_summary = grep -E '^(power|cells|sinks|sources|drop|PASS|FAIL|ERROR) ' $(1)/ir_top.log

ir-top:
	status=0; \
	$(call ir_session,$(IR_SOURCES),$(IR_CELL_POWER),$(IR_OUT)) || status=1; \
	$(call ir_summary,$(IR_OUT)); \
	exit $$status

# The ACL-drop revision: its top database and cell power, with the ECO
# counter's own power
ir-top-eco:
	$(MAKE) --no-print-directory ir-top IR_ODB=build/cbd_top_eco/final.odb \
	  IR_CELL_POWER=build/signoff/cbd_top_eco/power/instances.tsv \
	  IR_COUNTER_REPORT=build/signoff/cbd_counter_eco/report.json IR_OUT=$(IR_OUT)/eco

# Bad inputs
# Each must make the check fail for its own reason: every net fed at its first
# point only, a sources line that cannot be read, and a missing power table.
IR_BAD := $(IR_OUT)/bad
ir_first_point = awk '/^sources\./ {print; inside = 1; taken = 0; next} \
	inside && /^ *\]/ {print; inside = 0; next} \
	inside && !taken && match($$0, /\[[^][]*\]/) {print "    " substr($$0, RSTART, RLENGTH); taken = 1; next} \
	inside {next} {print}'

ir-bad:
	rm -rf $(IR_BAD)
	mkdir -p $(IR_BAD)
	$(ir_first_point) $(IR_SOURCES) >$(IR_BAD)/first_point.toml
	test $$(grep -c '^ *\["' $(IR_BAD)/first_point.toml) -eq 2
	! $(call ir_session,$(IR_BAD)/first_point.toml,$(IR_CELL_POWER),$(IR_BAD)/first_point)
	tail -n 1 $(IR_BAD)/first_point/ir_top.log
	grep -q '^FAIL ir_top' $(IR_BAD)/first_point/ir_top.log
	sed '0,/^\( *\)\["M9", /s//\1["M9" /' $(IR_SOURCES) >$(IR_BAD)/unread.toml
	! $(call ir_session,$(IR_BAD)/unread.toml,$(IR_CELL_POWER),$(IR_BAD)/unread)
	tail -n 1 $(IR_BAD)/unread/ir_top.log
	grep -q '^ERROR .* is not understood' $(IR_BAD)/unread/ir_top.log
	! $(call ir_session,$(IR_SOURCES),$(IR_BAD)/absent.tsv,$(IR_BAD)/absent)
	tail -n 1 $(IR_BAD)/absent/ir_top.log
	grep -q '^ERROR missing file' $(IR_BAD)/absent/ir_top.log
	@echo "ir-bad: every bad input failed its check"
