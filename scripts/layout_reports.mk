# Layout reports: hold buffers by path class against a limit, the clock tree, and the placed cells by kind

HOLD_LAYOUT ?= $(FINAL_DIR)/final.def
HOLD_DIR = $(OWN_DIR)/hold_buffers

.PHONY: check-hold-buffers check-hold-buffers-must-fail

# HOLD_BUFFER_LIMIT has no default, and the check fails without one. HOLD_BUFFER_SRAM_LIMIT, where a level sets
# it, bounds the buffers at SRAM inputs too.
HOLD_BUFFER_SRAM_LIMIT ?=
check-hold-buffers: $(HOLD_LAYOUT)
	mkdir -p $(HOLD_DIR)
	CHECK_LAYOUT=$(HOLD_LAYOUT) HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT) HOLD_BUFFER_SRAM_LIMIT=$(HOLD_BUFFER_SRAM_LIMIT) \
	    $(PNR) scripts/check_hold_buffers.tcl \
	    > $(HOLD_DIR)/check.log 2>&1 || { tail -20 $(HOLD_DIR)/check.log; exit 1; }
	tail -1 $(HOLD_DIR)/check.log | grep -q '^check_hold_buffers: PASS$$' || { tail -20 $(HOLD_DIR)/check.log; exit 1; }
	sed -n '/^Hold buffers in /,$$p' $(HOLD_DIR)/check.log

# The same layout without a limit, which must fail and gives the count, then with a limit one below the count
check-hold-buffers-must-fail: $(HOLD_LAYOUT)
	mkdir -p $(HOLD_DIR)
	if env -u HOLD_BUFFER_LIMIT CHECK_LAYOUT=$(HOLD_LAYOUT) $(PNR) scripts/check_hold_buffers.tcl \
	    > $(HOLD_DIR)/no_limit.log 2>&1; then echo "check-hold-buffers-must-fail: passed without a limit"; exit 1; fi
	tail -1 $(HOLD_DIR)/no_limit.log | grep -q '^check_hold_buffers: FAIL, HOLD_BUFFER_LIMIT ' \
	    || { tail -20 $(HOLD_DIR)/no_limit.log; exit 1; }
	total=$$(sed -n 's/^hold buffers: \([0-9][0-9]*\), no limit$$/\1/p' $(HOLD_DIR)/no_limit.log); \
	test -n "$$total" || { echo "check-hold-buffers-must-fail: no count in $(HOLD_DIR)/no_limit.log"; exit 1; }; \
	test "$$total" -gt 0 || { echo "check-hold-buffers-must-fail: no hold buffers in $(HOLD_LAYOUT)"; exit 1; }; \
	limit=$$((total - 1)); \
	if CHECK_LAYOUT=$(HOLD_LAYOUT) HOLD_BUFFER_LIMIT=$$limit $(PNR) scripts/check_hold_buffers.tcl \
	    > $(HOLD_DIR)/must_fail.log 2>&1; then \
	    echo "check-hold-buffers-must-fail: passed at a limit of $$limit"; exit 1; fi; \
	tail -1 $(HOLD_DIR)/must_fail.log \
	    | grep -q "^check_hold_buffers: FAIL, $$total hold buffers exceed the limit of $$limit$$" \
	    || { tail -20 $(HOLD_DIR)/must_fail.log; exit 1; }; \
	echo "check-hold-buffers-must-fail: $$total hold buffers failed at a limit of $$limit, as expected"

# The bound at SRAM inputs, one below the layout's own count there, must fail with the check's own verdict
.PHONY: check-hold-buffers-sram-must-fail
check-hold-buffers-sram-must-fail: $(HOLD_LAYOUT)
	mkdir -p $(HOLD_DIR)
	CHECK_LAYOUT=$(HOLD_LAYOUT) HOLD_BUFFER_LIMIT=1000000 HOLD_BUFFER_SRAM_LIMIT=1000000 \
	    $(PNR) scripts/check_hold_buffers.tcl > $(HOLD_DIR)/sram_count.log 2>&1 || { tail -20 $(HOLD_DIR)/sram_count.log; exit 1; }
	sram=$$(sed -n 's/^hold buffers at SRAM inputs: \([0-9][0-9]*\), limit .*/\1/p' $(HOLD_DIR)/sram_count.log); \
	test -n "$$sram" && test "$$sram" -gt 0 || { echo "check-hold-buffers-sram-must-fail: no SRAM count above 0"; exit 1; }; \
	limit=$$((sram - 1)); \
	if CHECK_LAYOUT=$(HOLD_LAYOUT) HOLD_BUFFER_LIMIT=1000000 HOLD_BUFFER_SRAM_LIMIT=$$limit $(PNR) \
	    scripts/check_hold_buffers.tcl > $(HOLD_DIR)/sram_must_fail.log 2>&1; then \
	    echo "check-hold-buffers-sram-must-fail: passed at an SRAM limit of $$limit"; exit 1; fi; \
	tail -1 $(HOLD_DIR)/sram_must_fail.log \
	    | grep -q "^check_hold_buffers: FAIL, $$sram hold buffers at SRAM inputs exceed the limit of $$limit$$" \
	    || { tail -20 $(HOLD_DIR)/sram_must_fail.log; exit 1; }; \
	echo "check-hold-buffers-sram-must-fail: $$sram at SRAM inputs failed at a limit of $$limit, as expected"

# Clock tree of clk on the final layout and its parasitics, at the slow and fast corners
CLOCK_TREE_DEF ?= $(FINAL_DIR)/final.def
CLOCK_TREE_SPEF ?= $(CLOCK_TREE_DEF:.def=.spef)

.PHONY: clock-tree-report
clock-tree-report: $(CLOCK_TREE_DEF) $(CLOCK_TREE_SPEF)
	mkdir -p $(OWN_DIR)
	CHECK_DEF=$(CLOCK_TREE_DEF) CHECK_SPEF=$(CLOCK_TREE_SPEF) $(PNR) scripts/clock_tree_report.tcl \
	    > $(OWN_DIR)/clock_tree_report.log 2>&1 || { tail -20 $(OWN_DIR)/clock_tree_report.log; exit 1; }
	tail -1 $(OWN_DIR)/clock_tree_report.log | grep -q '^clock_tree_report: done$$' \
	    || { tail -20 $(OWN_DIR)/clock_tree_report.log; exit 1; }
	sed -n '/^Clock tree of /,$$p' $(OWN_DIR)/clock_tree_report.log

# Placed standard cells by kind, their area and the core's utilization
AREA_DEF ?= $(FINAL_DIR)/final.def

.PHONY: area-report
area-report: $(AREA_DEF)
	mkdir -p $(OWN_DIR)
	CHECK_DEF=$(AREA_DEF) $(PNR) scripts/area_report.tcl > $(OWN_DIR)/area_report.log 2>&1 \
	    || { tail -20 $(OWN_DIR)/area_report.log; exit 1; }
	tail -1 $(OWN_DIR)/area_report.log | grep -q '^area_report: done$$' || { tail -20 $(OWN_DIR)/area_report.log; exit 1; }
	sed -n '/^Standard cells in /,/^core /p' $(OWN_DIR)/area_report.log

# Hold buffers by class with no limit, for a release that has none: the check's run without a limit must end on
# its own verdict for a missing limit, with the count before it
.PHONY: hold-buffers-report
hold-buffers-report: $(HOLD_LAYOUT)
	mkdir -p $(HOLD_DIR)
	if env -u HOLD_BUFFER_LIMIT CHECK_LAYOUT=$(HOLD_LAYOUT) $(PNR) scripts/check_hold_buffers.tcl \
	    > $(HOLD_DIR)/report.log 2>&1; then echo "hold-buffers-report: passed without a limit"; exit 1; fi
	tail -1 $(HOLD_DIR)/report.log | grep -q '^check_hold_buffers: FAIL, HOLD_BUFFER_LIMIT ' \
	    || { tail -20 $(HOLD_DIR)/report.log; exit 1; }
	grep -q '^hold buffers: [0-9][0-9]*, no limit$$' $(HOLD_DIR)/report.log || { tail -20 $(HOLD_DIR)/report.log; exit 1; }
	sed -n '/^Hold buffers in /,/^hold buffers: /p' $(HOLD_DIR)/report.log

# Clock sink arrivals of two layouts at the slow corner, each from its database and SPEF, and their comparison:
# common and new sinks, the change over the common ones and the SRAM leads before and after
CLOCK_SINKS_FIRST ?= $(ECO1_PNR_DIR)/final.odb
CLOCK_SINKS_SECOND ?= $(FINAL_DIR)/final.odb
CLOCK_SINKS_FIRST_SPEF ?= $(CLOCK_SINKS_FIRST:.odb=.spef)
CLOCK_SINKS_SECOND_SPEF ?= $(CLOCK_SINKS_SECOND:.odb=.spef)
CLOCK_SINKS_DIR = $(OWN_DIR)/clock_sinks

.PHONY: clock-sinks-compare
clock-sinks-compare: $(CLOCK_SINKS_FIRST) $(CLOCK_SINKS_FIRST_SPEF) $(CLOCK_SINKS_SECOND) $(CLOCK_SINKS_SECOND_SPEF)
	mkdir -p $(CLOCK_SINKS_DIR)
	for side in first second; do \
	    if [ $$side = first ]; then layout=$(CLOCK_SINKS_FIRST); spef=$(CLOCK_SINKS_FIRST_SPEF); \
	    else layout=$(CLOCK_SINKS_SECOND); spef=$(CLOCK_SINKS_SECOND_SPEF); fi; \
	    CHECK_LAYOUT=$$layout CHECK_SPEF=$$spef CLOCK_SINKS_OUT=$(CLOCK_SINKS_DIR)/$$side.txt \
	        $(PNR) scripts/clock_sinks.tcl > $(CLOCK_SINKS_DIR)/$$side.log 2>&1 \
	        || { tail -20 $(CLOCK_SINKS_DIR)/$$side.log; exit 1; }; \
	    grep '^clock_sinks: [0-9]* sinks' $(CLOCK_SINKS_DIR)/$$side.log; \
	done
	python3 scripts/clock_sinks_compare.py --sram-master $(SRAM_MASTER) $(CLOCK_SINKS_DIR)/first.txt \
	    $(CLOCK_SINKS_DIR)/second.txt | tee $(CLOCK_SINKS_DIR)/compare.txt
