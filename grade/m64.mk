# Release 1.5: the half-width memory derivative, release 1.4's RTL with each bank in two 256x64 halves, in release
# 1.1's outline, pins, keep-out and straps

M64_DIR ?= $(BUILD)/m64
M64_SOURCE := $(M64_DIR)/src
M64_PATCH := grade/pbuf_m64.patch
M64_CONFIG := signoff/pbuf_m64.toml
M64_DESIGN := grade/pbuf_m64.json
M64_SDC_DIR := flow/constraints/m64
M64_SETTINGS ?= flow/settings_m64.tcl
M64_VIEWS := views/m64
M64_SRAM := fakeram_256x64
M64_PERIOD := $(shell python3 -c "import json; print(json.load(open('$(M64_DESIGN)'))['clocks'][0]['period_ns'])")

# Release 1.4's sources with the derivative's bank wrapper
M64_RTL_FILES := $(addprefix $(M64_SOURCE)/,$(RTL_FILES))
M64_BENCH_FILES := $(SQ_BENCH_FILES)
M64_CELL_MODELS := $(SQ_CELL_MODELS)

$(eval $(call content_stamp,$(M64_SOURCE)/applied,$(M64_PATCH) $(SQ_PATCH) $(LP_PATCH) $(G25_RTL_FILES),))
$(M64_SOURCE)/applied: $(M64_SOURCE)/applied.inputs $(SQ_SOURCE)/applied
	rm -rf $(M64_SOURCE)/rtl
	mkdir -p $(M64_SOURCE)
	cp -r $(SQ_SOURCE)/rtl $(M64_SOURCE)/rtl
	patch -d $(M64_SOURCE) -p1 --no-backup-if-mismatch < $(M64_PATCH)
	touch $@

$(M64_RTL_FILES): $(M64_SOURCE)/applied ;

# Port activity of the workload's measured window, whose power placement and repair price
M64_POWER_TEST_VCD := $(M64_DIR)/power_test/ports.vcd

ifneq ($(origin RTL_FILES),command line)
$(M64_POWER_TEST_VCD): $(M64_SOURCE)/applied $(M64_BENCH_FILES) grade/power_ports.sv
	mkdir -p $(@D)
	rm -f $@
	timeout 600 $(SIM_WRAPPER) power_ports $(M64_CELL_MODELS) $(M64_RTL_FILES) $(M64_BENCH_FILES) grade/power_ports.sv \
	    +test=workload +seed=1 +period_ns=$(M64_PERIOD) +vcd=$@ > $(@D)/sim.log 2>&1 || { tail -20 $(@D)/sim.log; exit 1; }
	test -s $@ || { tail -20 $(@D)/sim.log; echo "no port activity written"; exit 1; }
endif

# The base rules, pointed at the level's constraints, settings, sources, SRAM and folders. The floorplan, placement
# and layout checks are release 1.1's.
M64_VARS := SDC_DIR=$(M64_SDC_DIR) FLOW_SETTINGS=$(M64_SETTINGS) PIN_REFERENCE=views/eco1/pbuf.lef \
    RTL_FILES="$(M64_RTL_FILES)" POWER_TEST_VCD=$(M64_POWER_TEST_VCD) CELL_MODELS="$(M64_CELL_MODELS)" \
    SRAM_MASTER=$(M64_SRAM) \
    SYNTH_DIR=$(M64_DIR)/synth PNR_DIR=$(M64_DIR)/pnr FINAL_DIR=$(M64_DIR)/pnr \
    EQUIV_NETLIST=$(M64_DIR)/pnr/$(PNR_LAST_CI_STAGE).v EQUIV_DIR=$(M64_DIR)/equiv \
    HANDOFF_DIR=$(M64_DIR)/handoff HANDOFF_REFERENCE_PICK=slack HANDOFF_MODEL_SPEF=$(M64_DIR)/handoff/pbuf.spef \
    VIEWS_DIR=$(M64_VIEWS) CHECK_VIEWS=$(M64_VIEWS) OWN_DIR=$(M64_DIR)/own \
    XCHECK_NETLIST=$(M64_DIR)/pnr/final.v XCHECK_NETLIST_PLUSARGS=+chains_stitched XCHECK_RTL_FILES="$(M64_RTL_FILES)" \
    SIGNOFF_REPORT=$(BUILD)/signoff/pbuf_m64/report.json SIGNOFF_OUT=$(BUILD)/signoff/pbuf_m64
m64_make = $(MAKE) --no-print-directory $(1) $(M64_VARS)

.PHONY: m64 m64-source m64-synth m64-place m64-equiv m64-equiv-cts m64-check-placed m64-sim m64-lint m64-handoff \
    m64-handoff-views m64-own-checks m64-check-layout m64-picture m64-pictures m64-paths m64-power m64-pin-match

m64-source: $(M64_SOURCE)/applied

m64-lint: $(M64_SOURCE)/applied
	$(call m64_make,lint)

m64-synth: $(M64_SOURCE)/applied $(M64_POWER_TEST_VCD)
	$(call m64_make,synth)

m64-place: m64-synth
	$(call m64_make,place)

m64-equiv: m64-place
	$(call m64_make,equiv)

# The clock tree stage's netlist, whose scan chains are stitched a second time by clock branch
m64-equiv-cts: m64-synth
	$(call m64_make,cts)
	$(call m64_make,equiv) EQUIV_NETLIST=$(M64_DIR)/pnr/cts.v EQUIV_DIR=$(M64_DIR)/equiv_cts

m64-check-placed: m64-place
	$(call m64_make,check-placed)

m64: m64-synth
	$(call m64_make,final)

# The bench of release 1.1, every run at the level's period
m64-sim: $(M64_SOURCE)/applied
	$(MAKE) --no-print-directory sim-rtl SIM_DIR=$(M64_DIR)/sim RTL_FILES="$(M64_RTL_FILES)" CELL_MODELS="$(M64_CELL_MODELS)" \
	    BENCH_FILES="$(M64_BENCH_FILES)" BENCH_RUNS="$(ECO1_BENCH_RUNS)" BENCH_PERIOD=$(M64_PERIOD)

# Hand-off views and the project's checks on the level's layout
m64-handoff: m64
	$(call m64_make,handoff)

m64-handoff-views: m64
	$(call m64_make,handoff-views)

m64-picture: m64-place
	$(call m64_make,picture)

m64-pictures: m64
	$(call m64_make,pictures)

# One layout stage of the level, such as m64-stage-cts
m64-stage-%: m64-synth
	$(call m64_make,$*)

m64-paths:
	$(call m64_make,paths)

# Power at the workload by group and unit, of one stage of the level: place, cts, route, eco or final
M64_POWER_STAGE ?= final
M64_POWER_VARS = POWER_STAGE=$(M64_POWER_STAGE) POWER_DIR=$(M64_DIR)/power/$(M64_POWER_STAGE) \
    POWER_LIMITS=$(M64_CONFIG:.toml=.limits.toml) POWER_PERIOD_NS=$(M64_PERIOD)

m64-power: m64-synth
	$(call m64_make,power-estimate) $(M64_POWER_VARS)

# The project's checks on the level's layout, with its own: hold buffers within release 1.1's count, power at the
# workload, and the clock tree with all 32 SRAM leads held at both corners and both halves of a bank on one branch
M64_HOLD_BUFFER_LIMIT := 3210

m64-own-checks: m64
	status=0; \
	$(MAKE) --no-print-directory -k own-checks check-hold-buffers check-hold-buffers-must-fail \
	    clock-tree-report area-report power-estimate power-estimate-must-fail $(M64_VARS) \
	    HOLD_BUFFER_LIMIT=$(M64_HOLD_BUFFER_LIMIT) $(M64_POWER_VARS) || status=1; \
	$(MAKE) --no-print-directory -k m64-check-clock-must-fail m64-check-clock-branch-must-fail || status=1; \
	exit $$status

# The clock check on a copy of the final layout whose first SRAM buffer is a delay cell, which moves the lead of the
# half that it clocks out of both windows. It must end on the check's own FAIL, with that half a miss at SS and at FF.
M64_CLOCK_FAULT_DIR = $(M64_DIR)/own/clock_fault

m64-check-clock-must-fail:
	test -s $(M64_DIR)/pnr/final.def && test -s $(M64_DIR)/pnr/final.spef
	rm -rf $(M64_CLOCK_FAULT_DIR)
	mkdir -p $(M64_CLOCK_FAULT_DIR)
	sed -E 's/^( *- sram_clock_buffer_0 )BUF[A-Za-z0-9]*_ASAP7_75t_([A-Z]+) /\1HB4xp67_ASAP7_75t_\2 /' \
	    $(M64_DIR)/pnr/final.def > $(M64_CLOCK_FAULT_DIR)/final.def
	grep -q '^ *- sram_clock_buffer_0 HB4xp67_ASAP7_75t_' $(M64_CLOCK_FAULT_DIR)/final.def \
	    || { echo "m64-check-clock-must-fail: no sram_clock_buffer_0 to swap"; exit 1; }
	sed -nE 's/^ *- sram_clock_0 \( sram_clock_buffer_0 Y \) \( (u_tile_[^ ]*half_[01]) clk \).*/\1/p' \
	    $(M64_CLOCK_FAULT_DIR)/final.def | sed 's/\\//g' > $(M64_CLOCK_FAULT_DIR)/half.txt
	test -s $(M64_CLOCK_FAULT_DIR)/half.txt || { echo "m64-check-clock-must-fail: sram_clock_buffer_0 clocks no half"; exit 1; }
	$(call m64_make,clock-check-on) CHECK_DEF=$(M64_CLOCK_FAULT_DIR)/final.def CHECK_SPEF=$(M64_DIR)/pnr/final.spef \
	    CLOCK_CHECK_LOG=$(M64_CLOCK_FAULT_DIR)/check_clock.log
	test "$$(cat $(M64_CLOCK_FAULT_DIR)/check_clock.log.status)" = 1 \
	    || { tail -20 $(M64_CLOCK_FAULT_DIR)/check_clock.log; echo "exit status not 1"; exit 1; }
	tail -1 $(M64_CLOCK_FAULT_DIR)/check_clock.log | grep -q '^check_clock: FAIL, ' \
	    || { tail -20 $(M64_CLOCK_FAULT_DIR)/check_clock.log; exit 1; }
	half=$$(cat $(M64_CLOCK_FAULT_DIR)/half.txt); \
	sed -n '/^SRAM lead over the mean/,/^SRAM lead at the fast corner/p' $(M64_CLOCK_FAULT_DIR)/check_clock.log \
	    | sed 's/\\//g' | grep -F "$$half " | grep -q miss \
	    || { echo "m64-check-clock-must-fail: $$half is not a miss at SS"; exit 1; }; \
	sed -n '/^SRAM lead at the fast corner/,$$p' $(M64_CLOCK_FAULT_DIR)/check_clock.log \
	    | sed 's/\\//g' | grep -F "$$half " | grep -q miss \
	    || { echo "m64-check-clock-must-fail: $$half is not a miss at FF"; exit 1; }; \
	echo "m64-check-clock-must-fail: $$half a miss at SS and FF"
	tail -1 $(M64_CLOCK_FAULT_DIR)/check_clock.log

# The clock check on a copy of the final layout whose second SRAM buffer (the other half of the first bank) hangs on
# another tree net than its partner. It must end on the check's own FAIL, naming that bank's halves.
M64_BRANCH_FAULT_DIR = $(M64_DIR)/own/branch_fault

m64-check-clock-branch-must-fail:
	test -s $(M64_DIR)/pnr/final.def && test -s $(M64_DIR)/pnr/final.spef
	rm -rf $(M64_BRANCH_FAULT_DIR)
	mkdir -p $(M64_BRANCH_FAULT_DIR)
	awk 'index($$0, "( sram_clock_buffer_1 A )") && !moved { sub(/ \( sram_clock_buffer_1 A \)/, ""); moved = 1 } \
	    moved == 1 && !added && /^ *- clknet_/ && !index($$0, "( sram_clock_buffer_0 A )") && !index($$0, "( sram_clock_buffer_1 A )") \
	        { sub(/ \+ USE CLOCK/, " ( sram_clock_buffer_1 A ) + USE CLOCK"); added = index($$0, "( sram_clock_buffer_1 A )") > 0 } \
	    { print } END { if (!moved || !added) exit 1 }' $(M64_DIR)/pnr/final.def > $(M64_BRANCH_FAULT_DIR)/final.def \
	    || { echo "m64-check-clock-branch-must-fail: could not move sram_clock_buffer_1 to another tree net"; exit 1; }
	sed -nE 's/^ *- sram_clock_1 \( sram_clock_buffer_1 Y \) \( (u_tile_[^ ]*)\.half_[01] clk \).*/\1/p' \
	    $(M64_BRANCH_FAULT_DIR)/final.def | sed 's/\\//g' > $(M64_BRANCH_FAULT_DIR)/bank.txt
	test -s $(M64_BRANCH_FAULT_DIR)/bank.txt || { echo "m64-check-clock-branch-must-fail: sram_clock_buffer_1 clocks no half"; exit 1; }
	$(call m64_make,clock-check-on) CHECK_DEF=$(M64_BRANCH_FAULT_DIR)/final.def CHECK_SPEF=$(M64_DIR)/pnr/final.spef \
	    CLOCK_CHECK_LOG=$(M64_BRANCH_FAULT_DIR)/check_clock.log
	test "$$(cat $(M64_BRANCH_FAULT_DIR)/check_clock.log.status)" = 1 \
	    || { tail -20 $(M64_BRANCH_FAULT_DIR)/check_clock.log; echo "exit status not 1"; exit 1; }
	tail -1 $(M64_BRANCH_FAULT_DIR)/check_clock.log | grep -q '^check_clock: FAIL, ' \
	    || { tail -20 $(M64_BRANCH_FAULT_DIR)/check_clock.log; exit 1; }
	bank=$$(cat $(M64_BRANCH_FAULT_DIR)/bank.txt); \
	sed 's/\\//g' $(M64_BRANCH_FAULT_DIR)/check_clock.log | grep -F "the halves of $$bank hang on" \
	    || { tail -20 $(M64_BRANCH_FAULT_DIR)/check_clock.log; echo "m64-check-clock-branch-must-fail: $$bank not named"; exit 1; }
	grep '^SRAM halves:' $(M64_BRANCH_FAULT_DIR)/check_clock.log

# The clock check on a given layout and its parasitics, with the level's views, keeping its exit status beside its log
.PHONY: clock-check-on
clock-check-on:
	status=0; CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) $(PNR) scripts/check_clock.tcl > $(CLOCK_CHECK_LOG) 2>&1 \
	    || status=$$?; echo $$status > $(CLOCK_CHECK_LOG).status

# Layout checks: release 1.1's floorplan check at each stage and its bus plan check on the placed design, with the
# must-fail input, and the pins and straps against release 1.1's abstract
m64-check-layout: m64
	status=0; \
	$(MAKE) --no-print-directory -k check-layout check-layout-final check-bus-plan-must-fail $(M64_VARS) || status=1; \
	$(MAKE) --no-print-directory -k m64-pin-match || status=1; \
	exit $$status

# The same checks on the placed design alone, as CI runs them
.PHONY: m64-check-placed-layout
m64-check-placed-layout: m64-place
	$(MAKE) --no-print-directory -k check-layout check-bus-plan-must-fail $(M64_VARS)

m64-pin-match:
	$(MAKE) --no-print-directory check-pin-match check-pin-match-must-fail PIN_REFERENCE_VIEWS=views/eco1 \
	    CHECK_VIEWS=$(M64_VIEWS) OWN_DIR=$(M64_DIR)/own

# The same reports on releases 1.1 and 1.4, against which the derivative is judged, each in its own folder
.PHONY: m64-compare
m64-compare: eco1 sq
	status=0; \
	$(MAKE) --no-print-directory -k hold-buffers-report clock-tree-report area-report power-estimate \
	    FINAL_DIR=$(ECO1_PNR_DIR) OWN_DIR=$(BUILD)/compare/eco1 POWER_STAGE=final POWER_DIR=$(BUILD)/compare/eco1/power \
	    POWER_ODB=$(ECO1_PNR_DIR)/final.odb POWER_NETLIST=$(ECO1_PNR_DIR)/final.v POWER_SPEF=$(ECO1_PNR_DIR)/final.spef \
	    POWER_PERIOD_NS=$(BENCH_PERIOD) POWER_LIMITS=$(ECO1_CONFIG:.toml=.limits.toml) || status=1; \
	$(MAKE) --no-print-directory -k hold-buffers-report clock-tree-report area-report power-estimate $(SQ_VARS) \
	    OWN_DIR=$(BUILD)/compare/sq $(SQ_POWER_VARS) POWER_DIR=$(BUILD)/compare/sq/power || status=1; \
	exit $$status

# Hold on named endpoints, as the flow's final stage reads it on its database and extraction, beside sign-off's
# reports (runs/m64_hold_readings.rst)
M64_HOLD_ENDPOINTS ?= u_tile_2.g_bank\[0\].u_bank.g_entry\[2\].stored_row\[5\]$$_DFF_P_ \
    u_tile_1.g_bank\[2\].u_bank.forward_data\[51\]$$_DFF_P_ u_tile_1.g_bank\[2\].u_bank.forward_data\[28\]$$_DFF_P_ \
    u_tile_3.g_bank\[2\].u_bank.g_entry\[1\].stored_data\[38\]$$_DFF_P_ u_handle.qm_hdl_bank\[10\]$$_DFF_P_ \
    u_ingress.packet_count\[3\]\[1\]$$_DFFE_PP_ u_tile_3.g_bank\[3\].u_bank.g_entry\[1\].stored_row\[7\]$$_DFF_P_

.PHONY: m64-hold-readings hold-readings
m64-hold-readings:
	test -s $(M64_DIR)/pnr/final.odb && test -s $(M64_DIR)/pnr/final.spef
	$(call m64_make,hold-readings)

hold-readings:
	HOLD_ENDPOINTS='$(M64_HOLD_ENDPOINTS)' $(PNR) scripts/hold_readings.tcl > $(PNR_DIR)/hold_readings.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/hold_readings.log; exit 1; }
	grep '^hold_readings:' $(PNR_DIR)/hold_readings.log

# The same endpoints split by extraction and by timer (runs/m64_hold_gap.rst): the flow's final stage and sign-off's
# timer, each on the flow's SPEF and on sign-off's, at FF and SS. M64_HOLD_GAP_SIGNOFF is the folder of a sign-off
# run of this layout, --only timing at least, whose parasitics, layout export and libraries the sessions read.
M64_HOLD_GAP_SIGNOFF ?= $(BUILD)/signoff/pbuf_m64
.PHONY: m64-hold-gap hold-gap
m64-hold-gap:
	test -s $(M64_DIR)/pnr/final.odb && test -s $(M64_DIR)/pnr/final.spef
	$(call m64_make,hold-gap) HOLD_GAP_DIR=$(M64_DIR)/hold_gap SIGNOFF_OUT=$(M64_HOLD_GAP_SIGNOFF)

hold-gap:
	test -s $(SIGNOFF_OUT)/parasitics/FF.spef && test -s $(SIGNOFF_OUT)/layout/final.odb
	mkdir -p $(HOLD_GAP_DIR)
	HOLD_PATHS=1 $(MAKE) --no-print-directory hold-readings
	cp $(PNR_DIR)/hold_readings.log $(HOLD_GAP_DIR)/flow_timer_flow_spef.log
	HOLD_PATHS=1 HOLD_SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef $(MAKE) --no-print-directory hold-readings
	cp $(PNR_DIR)/hold_readings.log $(HOLD_GAP_DIR)/flow_timer_signoff_spef.log
	$(foreach corner,FF SS,$(foreach spef,flow:$(PNR_DIR)/final.spef signoff:$(SIGNOFF_OUT)/parasitics/$(corner).spef,\
	    HOLD_GAP_LIBS='$(call signoff_libs,$(corner))' HOLD_GAP_ODB=$(SIGNOFF_OUT)/layout/final.odb \
	    HOLD_GAP_SPEF=$(lastword $(subst :, ,$(spef))) HOLD_ENDPOINTS='$(M64_HOLD_ENDPOINTS)' $(SIGNOFF_TIMER) \
	    scripts/hold_gap.tcl > $(HOLD_GAP_DIR)/signoff_timer_$(corner)_$(firstword $(subst :, ,$(spef)))_spef.log 2>&1;))
	$(foreach corner,FF:fast SS:slow,\
	    python3 scripts/hold_gap.py --flow-spef $(PNR_DIR)/final.spef \
	    --signoff-spef $(SIGNOFF_OUT)/parasitics/$(firstword $(subst :, ,$(corner))).spef \
	    --reading "flow:func_$(lastword $(subst :, ,$(corner))):$(HOLD_GAP_DIR)/flow_timer_flow_spef.log" \
	    --reading "sign-off::$(HOLD_GAP_DIR)/signoff_timer_$(firstword $(subst :, ,$(corner)))_signoff_spef.log" \
	    --reading "flow timer, sign-off SPEF:func_$(lastword $(subst :, ,$(corner))):$(HOLD_GAP_DIR)/flow_timer_signoff_spef.log" \
	    --reading "sign-off timer, flow SPEF::$(HOLD_GAP_DIR)/signoff_timer_$(firstword $(subst :, ,$(corner)))_flow_spef.log" \
	    > $(HOLD_GAP_DIR)/hold_gap_$(firstword $(subst :, ,$(corner))).txt;)
	head -9 $(HOLD_GAP_DIR)/hold_gap_FF.txt $(HOLD_GAP_DIR)/hold_gap_SS.txt
