# Pins of a layout against a reference release
# A speed grade drops into the reference release's place, so its outline, pins, pin shapes, supply straps and pin
# order must equal the reference views exactly. CHECK_VIEWS names the views of the layout under check.

# Standalone runs (make -f scripts/pin_match.mk) need the project's shell and folders too
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
TOP ?= pbuf
BUILD ?= build
OWN_DIR ?= $(BUILD)/own
CHECK_VIEWS ?= views
PIN_REFERENCE_VIEWS ?= views

PIN_MATCH_LOG = $(OWN_DIR)/check_pin_match.log
PIN_FAULT_DIR = $(OWN_DIR)/pin_match_fault
# One track of M4 and M5, the layers of every signal pin
PIN_FAULT_SHIFT := 0.048

pin_match = python3 scripts/check_pin_match.py --reference-lef $(PIN_REFERENCE_VIEWS)/$(TOP).lef \
    --reference-pins $(PIN_REFERENCE_VIEWS)/$(TOP)_pins.txt --lef $(1) --pins $(2)

.PHONY: check-pin-match check-pin-match-must-fail
check-pin-match:
	mkdir -p $(OWN_DIR)
	$(call pin_match,$(CHECK_VIEWS)/$(TOP).lef,$(CHECK_VIEWS)/$(TOP)_pins.txt) > $(PIN_MATCH_LOG) 2>&1 \
	    || { tail -40 $(PIN_MATCH_LOG); exit 1; }
	tail -5 $(PIN_MATCH_LOG)

# The same check on a copy of the LEF with the first signal pin one track along its edge
# The copy must differ from its source in that one line, and the check must end on a FAIL that names the pin.
# Exit status 2, a check that could not read its input, does not count.
check-pin-match-must-fail:
	rm -rf $(PIN_FAULT_DIR)
	mkdir -p $(PIN_FAULT_DIR)
	awk -v shift=$(PIN_FAULT_SHIFT) -v pin_file=$(PIN_FAULT_DIR)/pin.txt ' \
	    $$1 == "SIZE" { width = $$2 } \
	    $$1 == "PIN" { name = $$2 } \
	    $$1 == "USE" && $$2 == "SIGNAL" && moved == "" { moved = name } \
	    $$1 == "RECT" && moved != "" && !done { \
	        indent = substr($$0, 1, index($$0, "RECT") - 1); \
	        if ($$2 == 0 || $$4 == width) { $$3 += shift; $$5 += shift } else { $$2 += shift; $$4 += shift } \
	        $$0 = sprintf("%sRECT %.3f %.3f %.3f %.3f ;", indent, $$2, $$3, $$4, $$5); done = 1 } \
	    { print } \
	    END { if (!done) exit 1; print moved > pin_file }' $(CHECK_VIEWS)/$(TOP).lef > $(PIN_FAULT_DIR)/$(TOP).lef
	diff $(CHECK_VIEWS)/$(TOP).lef $(PIN_FAULT_DIR)/$(TOP).lef > $(PIN_FAULT_DIR)/moved.diff || test $$? = 1
	test "$$(grep -c '^>' $(PIN_FAULT_DIR)/moved.diff)" = 1
	echo "moved pin $$(cat $(PIN_FAULT_DIR)/pin.txt) by $(PIN_FAULT_SHIFT) um:"
	grep '^[<>]' $(PIN_FAULT_DIR)/moved.diff
	status=0; $(call pin_match,$(PIN_FAULT_DIR)/$(TOP).lef,$(CHECK_VIEWS)/$(TOP)_pins.txt) \
	    > $(PIN_FAULT_DIR)/check_pin_match.log 2>&1 || status=$$?; \
	    test $$status = 1 || { tail -40 $(PIN_FAULT_DIR)/check_pin_match.log; echo "exit status $$status, not 1"; exit 1; }
	tail -1 $(PIN_FAULT_DIR)/check_pin_match.log | grep -q '^check_pin_match: FAIL ('
	grep -qF "  pin $$(cat $(PIN_FAULT_DIR)/pin.txt): " $(PIN_FAULT_DIR)/check_pin_match.log \
	    || { tail -40 $(PIN_FAULT_DIR)/check_pin_match.log; echo "no difference names the moved pin"; exit 1; }
	grep -E '^  pin |^check_pin_match' $(PIN_FAULT_DIR)/check_pin_match.log
