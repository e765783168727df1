# Gate-level scan shift and reset checks, included by the root Makefile

# A folder of <level>.v netlists; empty for the flow's final netlists
NETLIST_DIR ?=
GATESIM = NETLIST_DIR=$(NETLIST_DIR) python3 tests/gatesim/gatesim.py

.PHONY: gatesim gatesim-eco gatesim-netlists gatesim-bad

gatesim: $(foreach level,cbd_counter cbd_rank cbd_top,scan-sim-$(level) xprop-$(level))

scan-sim-%:
	$(GATESIM) scan $*

xprop-%:
	$(GATESIM) xprop $*

# The ACL-drop revision's counter, whose new flops join the chains
# and the ECO revision's top: the base top's and rank's netlists around it
gatesim-eco:
	mkdir -p build/gatesim/eco_netlist
	cp build/cbd_counter_eco/final.v build/gatesim/eco_netlist/cbd_counter.v
	cp build/cbd_rank/final.v build/gatesim/eco_netlist/cbd_rank.v
	cp build/cbd_top/final.v build/gatesim/eco_netlist/cbd_top.v
	status=0; \
	for check in scan xprop; do \
	  for level in cbd_counter cbd_top; do \
	    NETLIST_DIR=$(CURDIR)/build/gatesim/eco_netlist python3 tests/gatesim/gatesim.py $$check $$level || status=1; \
	  done; \
	done; \
	exit $$status

# Netlists of the placed databases, for use before the final ones exist
gatesim-netlists:
	mkdir -p build/gatesim/netlist
	for level in cbd_counter cbd_rank cbd_top; do \
	  database=build/$$level/results/3_place.odb; \
	  output=build/gatesim/netlist/$$level.v; \
	  test -f $$database || { echo "FAIL missing file $$database"; exit 1; }; \
	  rm -f $$output; \
	  echo "read_db $$database; write_verilog -remove_cells {TAPCELL*} $$output" | \
	    openroad -no_splash -exit -threads 2 >/dev/null; \
	  test -s $$output || { echo "FAIL no netlist written from $$database"; exit 1; }; \
	done

# Each check on a damaged netlist, where it must fail
gatesim-bad:
	NETLIST_DIR=$(NETLIST_DIR) bash tests/gatesim/bad.sh \
	  scan:cbd_counter:scan-in scan:cbd_counter:scan-enable scan:cbd_top:scan-in \
	  xprop:cbd_counter:reset xprop:cbd_rank:reset xprop:cbd_top:reset
