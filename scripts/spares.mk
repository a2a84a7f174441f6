# Spare cells of a final layout: the check, its must-fail copies and the view

SPARES_LAYOUT ?= $(FINAL_DIR)/final.def
SPARES_DIR = $(OWN_DIR)/spares
SPARES_VIEW ?= $(VIEWS_DIR)/spares.txt
SPARES_DROP_REGION := channel_1

.PHONY: check-spares check-spares-must-fail spares-view

check-spares: $(SPARES_LAYOUT)
	mkdir -p $(SPARES_DIR)
	CHECK_LAYOUT=$(SPARES_LAYOUT) $(PNR) scripts/check_spares.tcl > $(SPARES_DIR)/check.log 2>&1 \
	    || { sed -n '/^Spare cells in /,$$p' $(SPARES_DIR)/check.log | tail -40; exit 1; }
	tail -1 $(SPARES_DIR)/check.log | grep -q '^check_spares: PASS$$' || { tail -40 $(SPARES_DIR)/check.log; exit 1; }
	sed -n '/^Spare cells in /,$$p' $(SPARES_DIR)/check.log

# Two copies of the final DEF, one without the spares of a tile channel and one with a spare inverter's output on
# a logic net. The check must fail on each with its own verdict naming the fault.
check-spares-must-fail: $(SPARES_LAYOUT)
	mkdir -p $(SPARES_DIR)
	python3 scripts/spares_fault.py --def $(SPARES_LAYOUT) --lef $(MACRO_LEF) --drop-region $(SPARES_DROP_REGION) \
	    --out $(SPARES_DIR)/no_$(SPARES_DROP_REGION).def
	if CHECK_LAYOUT=$(SPARES_DIR)/no_$(SPARES_DROP_REGION).def $(PNR) scripts/check_spares.tcl \
	    > $(SPARES_DIR)/no_$(SPARES_DROP_REGION).log 2>&1; then \
	    echo "check-spares-must-fail: passed without the spares of $(SPARES_DROP_REGION)"; exit 1; fi
	tail -1 $(SPARES_DIR)/no_$(SPARES_DROP_REGION).log | grep -q '^check_spares: FAIL ([0-9]*)$$' \
	    || { tail -20 $(SPARES_DIR)/no_$(SPARES_DROP_REGION).log; exit 1; }
	grep '^FAIL: $(subst _, ,$(SPARES_DROP_REGION)) holds no spare cluster$$' $(SPARES_DIR)/no_$(SPARES_DROP_REGION).log
	spare=$$(python3 scripts/spares_fault.py --def $(SPARES_LAYOUT) --lef $(MACRO_LEF) --load-output \
	    --out $(SPARES_DIR)/loaded_output.def | sed -n 's|^spares_fault: \(spare_[^/]*\)/Y connected to net .*|\1|p'); \
	test -n "$$spare" || { echo "check-spares-must-fail: no spare output connected"; exit 1; }; \
	if CHECK_LAYOUT=$(SPARES_DIR)/loaded_output.def $(PNR) scripts/check_spares.tcl \
	    > $(SPARES_DIR)/loaded_output.log 2>&1; then \
	    echo "check-spares-must-fail: passed with $$spare/Y on a logic net"; exit 1; fi; \
	tail -1 $(SPARES_DIR)/loaded_output.log | grep -q '^check_spares: FAIL ([0-9]*)$$' \
	    || { tail -20 $(SPARES_DIR)/loaded_output.log; exit 1; }; \
	grep "^FAIL: spare output $$spare/Y drives [0-9]* loads on net " $(SPARES_DIR)/loaded_output.log
	echo "check-spares-must-fail: both copies failed as expected"

# The view lists every spare from the final DEF, for the chip's metal fixes
spares-view: $(FINAL_DIR)/final.def
	mkdir -p $(dir $(SPARES_VIEW))
	python3 scripts/spares_view.py --def $< --lef $(MACRO_LEF) --out $(SPARES_VIEW)
