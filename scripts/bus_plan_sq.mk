# Bus plan check of the square floorplan's placed design

SQ_BUS_PLAN_DIR = $(SQ_DIR)/bus_plan
SQ_BUS_PLAN_LOG = $(SQ_BUS_PLAN_DIR)/check_bus_plan.log
.PHONY: sq-check-bus-plan sq-check-bus-plan-must-fail

sq-check-bus-plan:
	test -s $(SQ_DIR)/pnr/place.def && test -s $(SQ_DIR)/pnr/reports/place.guide
	mkdir -p $(SQ_BUS_PLAN_DIR)
	status=0; $(SQ_VARS) $(PNR) scripts/check_bus_plan_sq.tcl > $(SQ_BUS_PLAN_LOG) 2>&1 || status=$$?; \
	    grep -E '^(ok|FAIL|over|outside|chain|low guide):' $(SQ_BUS_PLAN_LOG) || true; \
	    tail -1 $(SQ_BUS_PLAN_LOG); \
	    test $$status = 0 && tail -1 $(SQ_BUS_PLAN_LOG) | grep -qx 'check_bus_plan: PASS'

# The check on a copy of the placed design with three faults, each of which it must name: one register of ingress
# station 1 moved to the die's centre, one lane register of tile 1 moved into tile 1's channel at (30, 60) um, and
# an M6 guide across the whole south row added to the net at the D pin of an ingress station 2 register, with the
# south row's budget lowered to the count that the real guides give. The counts are read from a run on the real
# design, which may pass or fail. A crash or an unread input has no verdict and does not count.
SQ_BUS_PLAN_FAULT_DIR = $(SQ_BUS_PLAN_DIR)/fault
SQ_BUS_PLAN_MOVED = u_ingress_station_g1.out_data[0]$$_DFF_P_
SQ_BUS_PLAN_LANE = u_tile_1.own_data[0]$$_DFF_P_
SQ_BUS_PLAN_PIN = ( u_ingress_station_g2.out_data\[0\]$$_DFF_P_ D )

sq-check-bus-plan-must-fail:
	test -s $(SQ_DIR)/pnr/place.def && test -s $(SQ_DIR)/pnr/reports/place.guide
	rm -rf $(SQ_BUS_PLAN_FAULT_DIR)
	mkdir -p $(SQ_BUS_PLAN_FAULT_DIR)/reports
	$(SQ_VARS) $(PNR) scripts/check_bus_plan_sq.tcl > $(SQ_BUS_PLAN_FAULT_DIR)/measured.log 2>&1 || true
	tail -1 $(SQ_BUS_PLAN_FAULT_DIR)/measured.log | grep -q '^check_bus_plan: \(PASS\|FAIL\)' \
	    || { tail -20 $(SQ_BUS_PLAN_FAULT_DIR)/measured.log; echo "the run on the real design has no verdict"; exit 1; }

	sed -n "s/^\(ok\|FAIL\): \([0-9]*\) nets run over the south row's macros on M6.*/\2/p" \
	    $(SQ_BUS_PLAN_FAULT_DIR)/measured.log > $(SQ_BUS_PLAN_FAULT_DIR)/south_count.txt
	sed -n 's/^south row: y \([0-9.]*\) to \([0-9.]*\)$$/\1 \2/p' $(SQ_BUS_PLAN_FAULT_DIR)/measured.log \
	    > $(SQ_BUS_PLAN_FAULT_DIR)/south_row.txt
	sed -n 's/^FAIL: tile 1: \([0-9]*\) of [0-9]* lane registers stand outside .*/\1/p; s/^ok: tile 1: [0-9]* lane registers in .*/0/p' \
	    $(SQ_BUS_PLAN_FAULT_DIR)/measured.log > $(SQ_BUS_PLAN_FAULT_DIR)/lane_count.txt
	test -s $(SQ_BUS_PLAN_FAULT_DIR)/south_count.txt && test -s $(SQ_BUS_PLAN_FAULT_DIR)/south_row.txt
	test -s $(SQ_BUS_PLAN_FAULT_DIR)/lane_count.txt
	{ cat flow/bus_plan_sq.tcl; echo "dict set track_budget south_row_m6 $$(cat $(SQ_BUS_PLAN_FAULT_DIR)/south_count.txt)"; } \
	    > $(SQ_BUS_PLAN_FAULT_DIR)/bus_plan.tcl

	MOVED='$(SQ_BUS_PLAN_MOVED)' LANE='$(SQ_BUS_PLAN_LANE)' awk '{ name = $$2; gsub(/\\/, "", name) } \
	    $$1 == "-" && name == ENVIRON["MOVED"] && / PLACED \( / { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " int(width / 2) " " int(height / 2) " )"); moved++ } \
	    $$1 == "-" && name == ENVIRON["LANE"] && / PLACED \( / { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " 30 * units " " 60 * units " )"); lane++ } \
	    /^UNITS DISTANCE MICRONS/ { units = $$4 } /^DIEAREA/ { width = $$7; height = $$8 } { print } \
	    END { if (moved != 1 || lane != 1 || !units) exit 1 }' \
	    $(SQ_DIR)/pnr/place.def > $(SQ_BUS_PLAN_FAULT_DIR)/place.def
	PIN='$(SQ_BUS_PLAN_PIN)' awk '/^NETS / { nets = 1 } nets && /^ *- / { net = $$2 } \
	    nets && index($$0, ENVIRON["PIN"]) { print net; exit }' $(SQ_DIR)/pnr/place.def \
	    > $(SQ_BUS_PLAN_FAULT_DIR)/net.txt
	test -s $(SQ_BUS_PLAN_FAULT_DIR)/net.txt
	read y0 y1 < $(SQ_BUS_PLAN_FAULT_DIR)/south_row.txt; \
	    awk -v y0=$$y0 -v y1=$$y1 '/^DIEAREA/ { y = int((y0 + y1) * 500); print 0, y, $$7, y + 570, "M6" }' \
	    $(SQ_DIR)/pnr/place.def > $(SQ_BUS_PLAN_FAULT_DIR)/guide.txt
	test -s $(SQ_BUS_PLAN_FAULT_DIR)/guide.txt
	NET="$$(cat $(SQ_BUS_PLAN_FAULT_DIR)/net.txt)" GUIDE="$$(cat $(SQ_BUS_PLAN_FAULT_DIR)/guide.txt)" \
	    awk '$$0 == ENVIRON["NET"] { found = 1 } found == 1 && $$0 == ")" { print ENVIRON["GUIDE"]; found = 2; added = 1 } \
	    { print } END { if (!added) exit 1 }' $(SQ_DIR)/pnr/reports/place.guide > $(SQ_BUS_PLAN_FAULT_DIR)/reports/place.guide
	echo 'moved $(SQ_BUS_PLAN_MOVED) to the centre and $(SQ_BUS_PLAN_LANE) to (30, 60) um;' "added to the guides of $$(cat $(SQ_BUS_PLAN_FAULT_DIR)/net.txt):" \
	    "$$(cat $(SQ_BUS_PLAN_FAULT_DIR)/guide.txt); south row budget $$(cat $(SQ_BUS_PLAN_FAULT_DIR)/south_count.txt)"

	status=0; $(SQ_VARS) PNR_DIR=$(SQ_BUS_PLAN_FAULT_DIR) BUS_PLAN_SETTINGS=$(SQ_BUS_PLAN_FAULT_DIR)/bus_plan.tcl \
	    $(PNR) scripts/check_bus_plan_sq.tcl > $(SQ_BUS_PLAN_FAULT_DIR)/check_bus_plan.log 2>&1 || status=$$?; \
	    test $$status = 1 || { tail -20 $(SQ_BUS_PLAN_FAULT_DIR)/check_bus_plan.log; echo "exit status $$status, not 1"; exit 1; }
	tail -1 $(SQ_BUS_PLAN_FAULT_DIR)/check_bus_plan.log | grep -q '^check_bus_plan: FAIL ('
	grep -q '^FAIL: ingress station 1: 1 registers outside ' $(SQ_BUS_PLAN_FAULT_DIR)/check_bus_plan.log \
	    || { echo "no failure names the moved register's station"; exit 1; }
	grep -qF 'outside: $(SQ_BUS_PLAN_MOVED) at ' $(SQ_BUS_PLAN_FAULT_DIR)/check_bus_plan.log \
	    || { echo "the moved register is not named"; exit 1; }
	grep "^FAIL: tile 1: $$(( $$(cat $(SQ_BUS_PLAN_FAULT_DIR)/lane_count.txt) + 1 )) of [0-9]* lane registers stand outside " \
	    $(SQ_BUS_PLAN_FAULT_DIR)/check_bus_plan.log | grep -qF ', farthest $(SQ_BUS_PLAN_LANE) at (' \
	    || { echo "no failure names the moved lane register and its tile"; exit 1; }
	grep -q "^FAIL: $$(( $$(cat $(SQ_BUS_PLAN_FAULT_DIR)/south_count.txt) + 1 )) nets run over the south row's macros on M6" \
	    $(SQ_BUS_PLAN_FAULT_DIR)/check_bus_plan.log || { echo "the south row's count did not grow by the added net"; exit 1; }
	grep -E '^(outside|FAIL|check_bus_plan):' $(SQ_BUS_PLAN_FAULT_DIR)/check_bus_plan.log
