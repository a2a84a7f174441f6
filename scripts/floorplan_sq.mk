# Floorplan and pin plan checks of the square derivative
# They read the level's layout and views as built and never build them.

SQ_CHECK_DIR ?= $(SQ_DIR)/floorplan_checks
SQ_FLOORPLAN_CHECK := scripts/check_floorplan_sq.tcl
sq_floorplan_check = CHECK_STAGE=$(1) PNR_DIR=$(2) FLOW_SETTINGS=$(SQ_SETTINGS) SDC_FUNC=$(SQ_SDC_DIR)/pbuf_func.sdc \
    $(PNR) $(SQ_FLOORPLAN_CHECK)
SQ_PIN_PLAN_LEF ?= $(SQ_VIEWS)/$(TOP).lef
SQ_PIN_REFERENCE_LEF ?= views/$(TOP).lef
sq_pin_plan = python3 scripts/check_pin_plan.py --reference $(SQ_PIN_REFERENCE_LEF) $(1)

.PHONY: sq-check-floorplan sq-check-floorplan-final sq-check-floorplan-must-fail sq-check-pin-plan \
    sq-check-pin-plan-must-fail

sq-check-floorplan:
	mkdir -p $(SQ_CHECK_DIR)
	status=0; for stage in floorplan place; do \
	    log=$(SQ_CHECK_DIR)/check_floorplan_$$stage.log; \
	    test -s $(SQ_DIR)/pnr/$$stage.def || { echo "no $(SQ_DIR)/pnr/$$stage.def"; exit 1; }; \
	    $(call sq_floorplan_check,$$stage,$(SQ_DIR)/pnr) > $$log 2>&1 || true; \
	    grep -E '^(ok|FAIL|check_floorplan)' $$log || tail -30 $$log; \
	    tail -1 $$log | grep -q "^check_floorplan $$stage: PASS$$" || status=1; \
	done; exit $$status

sq-check-floorplan-final:
	mkdir -p $(SQ_CHECK_DIR)
	test -s $(SQ_DIR)/pnr/final.def || { echo "no $(SQ_DIR)/pnr/final.def"; exit 1; }
	$(call sq_floorplan_check,final,$(SQ_DIR)/pnr) > $(SQ_CHECK_DIR)/check_floorplan_final.log 2>&1 || true
	grep -E '^(ok|FAIL|check_floorplan)' $(SQ_CHECK_DIR)/check_floorplan_final.log \
	    || tail -30 $(SQ_CHECK_DIR)/check_floorplan_final.log
	tail -1 $(SQ_CHECK_DIR)/check_floorplan_final.log | grep -q '^check_floorplan final: PASS$$'

# The floorplan check on two faulty copies of the floorplan DEF: tile 0's first macro turned R90, and the rows of
# tile 0's first channel (between its bank 0 and bank 1 macros) removed. Each must end on a FAIL that names the
# fault; a crash or an unread input does not count.
SQ_FLOORPLAN_FAULT_DIR = $(SQ_CHECK_DIR)/floorplan_fault
SQ_SRAM_NAME = u_tile_0\.g_bank\\\[$(1)\\\]\.u_bank\.u_sram\.macro

define sq_floorplan_must_fail
	status=0; $(call sq_floorplan_check,floorplan,$(1)) > $(1)/check_floorplan.log 2>&1 || status=$$?; \
	    test $$status = 1 || { tail -30 $(1)/check_floorplan.log; echo "exit status $$status, not 1"; exit 1; }
	tail -1 $(1)/check_floorplan.log | grep -q '^check_floorplan floorplan: FAIL ('
	grep -qF "FAIL: $(2)" $(1)/check_floorplan.log \
	    || { tail -30 $(1)/check_floorplan.log; echo "no FAIL line says: $(2)"; exit 1; }
	grep -F "FAIL: $(2)" $(1)/check_floorplan.log
	tail -1 $(1)/check_floorplan.log
endef

sq-check-floorplan-must-fail:
	test -s $(SQ_DIR)/pnr/floorplan.def
	rm -rf $(SQ_FLOORPLAN_FAULT_DIR)
	mkdir -p $(SQ_FLOORPLAN_FAULT_DIR)/turned $(SQ_FLOORPLAN_FAULT_DIR)/rows
	awk -v name_file=$(SQ_FLOORPLAN_FAULT_DIR)/turned/macro.txt ' \
	    $$3 == "fakeram_256x128" && $$NF == ";" && !done { \
	        $$(NF - 1) = "W"; $$0 = "    " $$0; name = $$2; gsub(/\\/, "", name); print name > name_file; done = 1 } \
	    { print } END { if (!done) exit 1 }' $(SQ_DIR)/pnr/floorplan.def > $(SQ_FLOORPLAN_FAULT_DIR)/turned/floorplan.def
	diff $(SQ_DIR)/pnr/floorplan.def $(SQ_FLOORPLAN_FAULT_DIR)/turned/floorplan.def \
	    > $(SQ_FLOORPLAN_FAULT_DIR)/turned/turned.diff || test $$? = 1
	test "$$(grep -c '^>' $(SQ_FLOORPLAN_FAULT_DIR)/turned/turned.diff)" = 1
	grep '^[<>]' $(SQ_FLOORPLAN_FAULT_DIR)/turned/turned.diff
	$(call sq_floorplan_must_fail,$(SQ_FLOORPLAN_FAULT_DIR)/turned,macro $$(cat $(SQ_FLOORPLAN_FAULT_DIR)/turned/macro.txt) is R90)
	grep -E '^ *- $(call SQ_SRAM_NAME,[01]) fakeram_256x128 ' $(SQ_DIR)/pnr/floorplan.def \
	    | awk '{ print $$7, $$8 }' > $(SQ_FLOORPLAN_FAULT_DIR)/rows/macros.txt
	test "$$(wc -l < $(SQ_FLOORPLAN_FAULT_DIR)/rows/macros.txt)" = 2
	awk -v macros="$$(tr '\n' ' ' < $(SQ_FLOORPLAN_FAULT_DIR)/rows/macros.txt)" \
	    -v size="$$(awk '$$1 == "SIZE" { print $$2 * 1000, $$4 * 1000; exit }' $(MACRO_LEF))" ' \
	    BEGIN { split(macros, at, " "); split(size, macro, " "); x0 = at[1] + macro[1]; x1 = at[3]; y0 = at[2]; y1 = y0 + macro[2] } \
	    $$1 == "ROW" && $$4 >= x0 && $$4 < x1 && $$5 >= y0 && $$5 < y1 { removed++; next } \
	    { print } END { if (!removed) exit 1; print "removed " removed " rows from x " x0 " to " x1 > "/dev/stderr" }' \
	    $(SQ_DIR)/pnr/floorplan.def > $(SQ_FLOORPLAN_FAULT_DIR)/rows/floorplan.def
	$(call sq_floorplan_must_fail,$(SQ_FLOORPLAN_FAULT_DIR)/rows,tile 0 channel 0 has no rows)

sq-check-pin-plan:
	mkdir -p $(SQ_CHECK_DIR)
	$(call sq_pin_plan,$(SQ_PIN_PLAN_LEF)) > $(SQ_CHECK_DIR)/check_pin_plan.log 2>&1 \
	    || { tail -40 $(SQ_CHECK_DIR)/check_pin_plan.log; exit 1; }
	cat $(SQ_CHECK_DIR)/check_pin_plan.log

# The pin plan's check on a copy of the LEF with egr_data[0] moved to the west edge at the same height
# The copy must differ from its source in that one line, and the check must end on a FAIL that names the pin.
# Exit status 2, a check that could not read its input, does not count.
SQ_PIN_FAULT_DIR = $(SQ_CHECK_DIR)/pin_plan_fault
SQ_PIN_FAULT_PIN := egr_data[0]

sq-check-pin-plan-must-fail:
	rm -rf $(SQ_PIN_FAULT_DIR)
	mkdir -p $(SQ_PIN_FAULT_DIR)
	awk -v pin='$(SQ_PIN_FAULT_PIN)' ' \
	    $$1 == "PIN" { inside = $$2 == pin } \
	    inside && $$1 == "RECT" && !done { \
	        indent = substr($$0, 1, index($$0, "RECT") - 1); \
	        $$0 = sprintf("%sRECT %.3f %.3f %.3f %.3f ;", indent, 0, $$3, $$4 - $$2, $$5); done = 1 } \
	    { print } END { if (!done) exit 1 }' $(SQ_PIN_PLAN_LEF) > $(SQ_PIN_FAULT_DIR)/$(TOP).lef
	diff $(SQ_PIN_PLAN_LEF) $(SQ_PIN_FAULT_DIR)/$(TOP).lef > $(SQ_PIN_FAULT_DIR)/moved.diff || test $$? = 1
	test "$$(grep -c '^>' $(SQ_PIN_FAULT_DIR)/moved.diff)" = 1
	grep '^[<>]' $(SQ_PIN_FAULT_DIR)/moved.diff
	status=0; $(call sq_pin_plan,$(SQ_PIN_FAULT_DIR)/$(TOP).lef) > $(SQ_PIN_FAULT_DIR)/check_pin_plan.log 2>&1 \
	    || status=$$?; \
	    test $$status = 1 || { tail -40 $(SQ_PIN_FAULT_DIR)/check_pin_plan.log; echo "exit status $$status, not 1"; exit 1; }
	tail -1 $(SQ_PIN_FAULT_DIR)/check_pin_plan.log | grep -q '^check_pin_plan: FAIL ('
	grep -qF 'FAIL: pin $(SQ_PIN_FAULT_PIN) is on the west edge, not the east' $(SQ_PIN_FAULT_DIR)/check_pin_plan.log \
	    || { tail -40 $(SQ_PIN_FAULT_DIR)/check_pin_plan.log; echo "no FAIL names $(SQ_PIN_FAULT_PIN)"; exit 1; }
	grep -E '^FAIL|^check_pin_plan' $(SQ_PIN_FAULT_DIR)/check_pin_plan.log
