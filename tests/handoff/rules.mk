# Port timing of the top's hand-off Liberty against the routed top

.PHONY: handoff-check handoff-check-bad

# Corner slow or fast. The ECO revision's top is checked with
# HANDOFF_CHECK_LEVEL=cbd_top_eco and COUNTER_VIEWS at the ECO counter's views.
HANDOFF_CHECK_CORNER ?= slow
HANDOFF_CHECK_LEVEL ?= cbd_top
HANDOFF_CHECK_THREADS ?= 4
HANDOFF_CHECK := $(CURDIR)/build/handoff/check/$(HANDOFF_CHECK_LEVEL)
handoff_check_lib = build/handoff/$(HANDOFF_CHECK_LEVEL)/cbd_top_$(if $(filter fast,$(HANDOFF_CHECK_CORNER)),FF,SS).lib
handoff_check_table = $(HANDOFF_CHECK)/flat_$(HANDOFF_CHECK_CORNER).txt

# The flat side writes its table, and the model side compares with it. The
# last line of the model side's log is the verdict.
# Arguments: side, flat table, log, Liberty, shell netlist
handoff_session = FLOW_HOME=$(FLOW_HOME) HANDOFF_SIDE=$(1) HANDOFF_CORNER=$(HANDOFF_CHECK_CORNER) \
	HANDOFF_TABLE=$(2) HANDOFF_NETLIST=build/cbd_top/final.v HANDOFF_SPEF=build/cbd_top/final.spef \
	HANDOFF_PARTITION_LIBS="$(COUNTER_VIEWS)/cbd_counter_$(HANDOFF_CHECK_CORNER).lib $(RANK_VIEWS)/cbd_rank_$(HANDOFF_CHECK_CORNER).lib" \
	HANDOFF_LIB=$(4) HANDOFF_SHELL=$(5) \
	sta -no_splash -threads $(HANDOFF_CHECK_THREADS) -exit tests/handoff/port_timing.tcl >$(3) 2>&1

handoff-check:
	mkdir -p $(HANDOFF_CHECK)
	$(call handoff_session,flat,$(handoff_check_table),$(HANDOFF_CHECK)/flat_$(HANDOFF_CHECK_CORNER).log) || \
	  { tail -n 1 $(HANDOFF_CHECK)/flat_$(HANDOFF_CHECK_CORNER).log; exit 1; }
	status=0; \
	$(call handoff_session,model,$(handoff_check_table),$(HANDOFF_CHECK)/model_$(HANDOFF_CHECK_CORNER).log,$(handoff_check_lib),$(HANDOFF_CHECK)/cbd_top_shell.v) || status=1; \
	tail -n 1 $(HANDOFF_CHECK)/model_$(HANDOFF_CHECK_CORNER).log; \
	exit $$status

# Both corners of both revisions
.PHONY: handoff-check-all
handoff-check-all:
	status=0; \
	for corner in slow fast; do \
	  $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_CORNER=$$corner || status=1; \
	  $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_CORNER=$$corner HANDOFF_CHECK_LEVEL=cbd_top_eco \
	    COUNTER_VIEWS=$(CURDIR)/build/cbd_counter_eco/views || status=1; \
	done; \
	exit $$status

# Bad inputs, on the flat table of handoff-check
# Each must make the check fail for its own reason: the setup of desc_in_valid
# 20 ps later in the model, a missing model, and a flat table without its
# closing count.
HANDOFF_BAD := $(CURDIR)/build/handoff/bad
handoff_bad_model = $(call handoff_session,model,$(1),$(HANDOFF_BAD)/$(2).log,$(3),$(HANDOFF_BAD)/cbd_top_shell.v)

handoff-check-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	test -f $(handoff_check_table) || { echo "ERROR missing file $(handoff_check_table)"; exit 1; }
	awk '/pin\("desc_in_valid"\)/ {pin = 1} pin && /setup_rising/ {setup = 1} \
	  setup && !done && match($$0, /"-?[0-9.]+"/) { \
	  $$0 = substr($$0, 1, RSTART) sprintf("%.5f", substr($$0, RSTART + 1, RLENGTH - 2) + 20) substr($$0, RSTART + RLENGTH - 1); \
	  done = 1 } {print}' $(handoff_check_lib) >$(HANDOFF_BAD)/shifted.lib
	test $$(diff $(handoff_check_lib) $(HANDOFF_BAD)/shifted.lib | grep -c '^>') -eq 1
	! $(call handoff_bad_model,$(handoff_check_table),shifted,$(HANDOFF_BAD)/shifted.lib)
	tail -n 1 $(HANDOFF_BAD)/shifted.log
	grep -q '^FAIL port timing' $(HANDOFF_BAD)/shifted.log
	grep -Eq '^desc_in_valid +setup .* difference +20\.00$$' $(HANDOFF_BAD)/shifted.log
	! $(call handoff_bad_model,$(handoff_check_table),absent,$(HANDOFF_BAD)/absent.lib)
	tail -n 1 $(HANDOFF_BAD)/absent.log
	grep -q '^ERROR missing file' $(HANDOFF_BAD)/absent.log
	sed '$$d' $(handoff_check_table) >$(HANDOFF_BAD)/unclosed.txt
	! $(call handoff_bad_model,$(HANDOFF_BAD)/unclosed.txt,unclosed,$(handoff_check_lib))
	tail -n 1 $(HANDOFF_BAD)/unclosed.log
	grep -q '^ERROR .* does not end with the count' $(HANDOFF_BAD)/unclosed.log
	@echo "handoff-check-bad: every bad input failed its check"
