# Small-range bench of the top on its RTL

.PHONY: small-range-bench

SMALL_RANGE_BUILD := build/small_range
SMALL_RANGE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cbd_top.json"))["files"]))')
SMALL_RANGE_FILES := tb/models/fakeregfile_128x64.v tb/models/fakeram7_256x32.v model/cbd_model_pkg.sv \
	$(SMALL_RANGE_RTL) tb/cbd_small_range_tb.sv

$(SMALL_RANGE_BUILD)/cbd_small_range_tb: $(SMALL_RANGE_FILES) rtl/cbd_defines.vh
	mkdir -p $(SMALL_RANGE_BUILD)
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	  -Wno-TIMESCALEMOD --top-module cbd_small_range_tb -Irtl --Mdir $(SMALL_RANGE_BUILD)/obj \
	  -o ../cbd_small_range_tb $(SMALL_RANGE_FILES) >$(SMALL_RANGE_BUILD)/build.log 2>&1 || \
	  { grep -m 5 '%Error' $(SMALL_RANGE_BUILD)/build.log; exit 1; }

# The verdict is the bench's last line ahead of the simulator's own report,
# whose lines begin with a dash
small-range-bench: $(SMALL_RANGE_BUILD)/cbd_small_range_tb
	@$(SMALL_RANGE_BUILD)/cbd_small_range_tb +test=small_range +period_ns=0.943 >$(SMALL_RANGE_BUILD)/run.log 2>&1; \
	cat $(SMALL_RANGE_BUILD)/run.log; \
	! grep -q 'BENCH FAIL' $(SMALL_RANGE_BUILD)/run.log && \
	  test "$$(grep -v '^- ' $(SMALL_RANGE_BUILD)/run.log | tail -n 1)" = "BENCH PASS"
