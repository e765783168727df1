# M4.W.3 markers of the top against the supply bars of the nested register files

.PHONY: nested-pins nested-pins-bad

NESTED_GDS ?= build/cbd_top/final.gds
NESTED_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
NESTED_MARKERS ?= build/signoff/cbd_top/drc/violations.txt
NESTED_OUT ?= $(CURDIR)/build/nested-pins
nested_check = $(or $(PYTHON_EXE),python3) tests/drc/nested_pins.py --gds $(1) --lef $(NESTED_LEF) --markers $(2)

nested-pins:
	$(call nested_check,$(NESTED_GDS),$(NESTED_MARKERS))

# The ACL-drop revision's top
.PHONY: nested-pins-eco
nested-pins-eco:
	$(call nested_check,build/cbd_top_eco/final.gds,build/signoff/cbd_top_eco/drc/violations.txt)

# Bad inputs
# Each must make the check fail for its own reason: the first M4.W.3 marker
# moved 5 um east, off its bar and into the gap beside its register file, a
# marker line without its last coordinate, and a missing GDS.
NESTED_BAD := $(NESTED_OUT)/bad

nested-pins-bad:
	rm -rf $(NESTED_BAD)
	mkdir -p $(NESTED_BAD)
	test -f $(NESTED_MARKERS) || { echo "ERROR missing file $(NESTED_MARKERS)"; exit 1; }
	awk -v moved=$(NESTED_BAD)/moved.txt '!done && $$1 == "M4.W.3" { \
	  $$2 = sprintf("%.3f", $$2 + 5); $$4 = sprintf("%.3f", $$4 + 5); print >moved; done = 1 } {print}' \
	  $(NESTED_MARKERS) >$(NESTED_BAD)/moved_markers.txt
	test -s $(NESTED_BAD)/moved.txt
	! $(call nested_check,$(NESTED_GDS),$(NESTED_BAD)/moved_markers.txt) >$(NESTED_BAD)/moved.log 2>&1
	grep -E '^(off|FAIL|ERROR) ' $(NESTED_BAD)/moved.log
	grep -q '^FAIL nested-pins: 1 of ' $(NESTED_BAD)/moved.log
	grep -qxF "off $$(cat $(NESTED_BAD)/moved.txt)" $(NESTED_BAD)/moved.log
	sed '1s/ [^ ]*$$//' $(NESTED_MARKERS) >$(NESTED_BAD)/unread_markers.txt
	! $(call nested_check,$(NESTED_GDS),$(NESTED_BAD)/unread_markers.txt) >$(NESTED_BAD)/unread.log 2>&1
	tail -n 1 $(NESTED_BAD)/unread.log
	grep -q '^ERROR .* line 1 is not understood' $(NESTED_BAD)/unread.log
	! $(call nested_check,$(NESTED_BAD)/absent.gds,$(NESTED_MARKERS)) >$(NESTED_BAD)/absent.log 2>&1
	tail -n 1 $(NESTED_BAD)/absent.log
	grep -q '^ERROR missing file' $(NESTED_BAD)/absent.log
	@echo "nested-pins-bad: every bad input failed its check"
