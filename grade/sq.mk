# Release 1.4: the square derivative, release 1.3's RTL at the base grade's clock in a 1:1 outline of the same area

SQ_DIR ?= $(BUILD)/sq
SQ_SOURCE := $(SQ_DIR)/src
SQ_PATCH := grade/pbuf_sq.patch
SQ_CONFIG := signoff/pbuf_sq.toml
SQ_DESIGN := grade/pbuf_sq.json
SQ_SDC_DIR := flow/constraints/sq
SQ_SETTINGS ?= flow/settings_sq.tcl
SQ_VIEWS := views/sq
SQ_PERIOD := $(shell python3 -c "import json; print(json.load(open('$(SQ_DESIGN)'))['clocks'][0]['period_ns'])")

# Release 1.3's sources with the derivative's patch
# The bench stays release 1.1's, and the kit cells that release 1.3 instantiates keep their models.
SQ_RTL_FILES := $(addprefix $(SQ_SOURCE)/,$(RTL_FILES))
SQ_BENCH_FILES := $(LP_BENCH_FILES)
SQ_CELL_MODELS := $(LP_CELL_MODELS)

$(eval $(call content_stamp,$(SQ_SOURCE)/applied,$(SQ_PATCH) $(LP_PATCH) $(G25_RTL_FILES),))
$(SQ_SOURCE)/applied: $(SQ_SOURCE)/applied.inputs $(LP_SOURCE)/applied
	rm -rf $(SQ_SOURCE)/rtl
	mkdir -p $(SQ_SOURCE)
	cp -r $(LP_SOURCE)/rtl $(SQ_SOURCE)/rtl
	patch -d $(SQ_SOURCE) -p1 --no-backup-if-mismatch < $(SQ_PATCH)
	touch $@

$(SQ_RTL_FILES): $(SQ_SOURCE)/applied ;

# Port activity of the workload's measured window, whose power placement and repair price
SQ_POWER_TEST_VCD := $(SQ_DIR)/power_test/ports.vcd

ifneq ($(origin RTL_FILES),command line)
$(SQ_POWER_TEST_VCD): $(SQ_SOURCE)/applied $(SQ_BENCH_FILES) grade/power_ports.sv
	mkdir -p $(@D)
	rm -f $@
	timeout 600 $(SIM_WRAPPER) power_ports $(SQ_CELL_MODELS) $(SQ_RTL_FILES) $(SQ_BENCH_FILES) grade/power_ports.sv \
	    +test=workload +seed=1 +period_ns=$(SQ_PERIOD) +vcd=$@ > $(@D)/sim.log 2>&1 || { tail -20 $(@D)/sim.log; exit 1; }
	test -s $@ || { tail -20 $(@D)/sim.log; echo "no port activity written"; exit 1; }
endif

# The base rules, pointed at the level's constraints, settings, sources, folders, floorplan and checks
SQ_VARS := SDC_DIR=$(SQ_SDC_DIR) FLOW_SETTINGS=$(SQ_SETTINGS) RTL_FILES="$(SQ_RTL_FILES)" \
    POWER_TEST_VCD=$(SQ_POWER_TEST_VCD) \
    CELL_MODELS="$(SQ_CELL_MODELS)" \
    PNR_SCRIPT_floorplan=flow/floorplan_sq.tcl PNR_SCRIPT_place=flow/place_sq.tcl \
    CHECK_FLOORPLAN_TCL=scripts/check_floorplan_sq.tcl CHECK_BUS_PLAN_TCL=scripts/check_bus_plan_sq.tcl \
    BUS_PLAN_DOC=doc/bus_plan_sq.rst BUS_PLAN_FIGURES=flow/bus_plan_sq.tcl \
    BUS_PLAN_TITLE='Chuzhou-PBUF square derivative bus plan' \
    SYNTH_DIR=$(SQ_DIR)/synth PNR_DIR=$(SQ_DIR)/pnr FINAL_DIR=$(SQ_DIR)/pnr \
    EQUIV_NETLIST=$(SQ_DIR)/pnr/$(PNR_LAST_CI_STAGE).v EQUIV_DIR=$(SQ_DIR)/equiv \
    HANDOFF_DIR=$(SQ_DIR)/handoff HANDOFF_REFERENCE_PICK=slack HANDOFF_MODEL_SPEF=$(SQ_DIR)/handoff/pbuf.spef \
    VIEWS_DIR=$(SQ_VIEWS) CHECK_VIEWS=$(SQ_VIEWS) OWN_DIR=$(SQ_DIR)/own \
    XCHECK_NETLIST=$(SQ_DIR)/pnr/final.v XCHECK_NETLIST_PLUSARGS=+chains_stitched XCHECK_RTL_FILES="$(SQ_RTL_FILES)" \
    SIGNOFF_REPORT=$(BUILD)/signoff/pbuf_sq/report.json SIGNOFF_OUT=$(BUILD)/signoff/pbuf_sq
sq_make = $(MAKE) --no-print-directory $(1) $(SQ_VARS)

.PHONY: sq sq-source sq-synth sq-place sq-equiv sq-equiv-cts sq-check-placed sq-sim sq-lint sq-handoff \
    sq-handoff-views sq-own-checks sq-check-layout sq-picture sq-pictures sq-paths sq-power

sq-source: $(SQ_SOURCE)/applied

sq-lint: $(SQ_SOURCE)/applied
	$(call sq_make,lint)

sq-synth: $(SQ_SOURCE)/applied $(SQ_POWER_TEST_VCD)
	$(call sq_make,synth)

sq-place: sq-synth
	$(call sq_make,place)

sq-equiv: sq-place
	$(call sq_make,equiv)

# The clock tree stage's netlist, whose scan chains are stitched a second time by clock branch
sq-equiv-cts: sq-synth
	$(call sq_make,cts)
	$(call sq_make,equiv) EQUIV_NETLIST=$(SQ_DIR)/pnr/cts.v EQUIV_DIR=$(SQ_DIR)/equiv_cts

sq-check-placed: sq-place
	$(call sq_make,check-placed)

sq: sq-synth
	$(call sq_make,final)

# The bench of release 1.1, every run at the level's period
sq-sim: $(SQ_SOURCE)/applied
	$(MAKE) --no-print-directory sim-rtl SIM_DIR=$(SQ_DIR)/sim RTL_FILES="$(SQ_RTL_FILES)" CELL_MODELS="$(SQ_CELL_MODELS)" \
	    BENCH_FILES="$(SQ_BENCH_FILES)" BENCH_RUNS="$(ECO1_BENCH_RUNS)" BENCH_PERIOD=$(SQ_PERIOD)

# Hand-off views and the project's checks on the level's layout
sq-handoff: sq
	$(call sq_make,handoff)

sq-handoff-views: sq
	$(call sq_make,handoff-views)

sq-picture: sq-place
	$(call sq_make,picture)

sq-pictures: sq
	$(call sq_make,pictures)

# One layout stage of the level, such as sq-stage-cts
sq-stage-%: sq-synth
	$(call sq_make,$*)

sq-paths:
	$(call sq_make,paths)

# Power at the workload by group and unit, of one stage of the level: place, cts, route, eco or final
SQ_POWER_STAGE ?= final
SQ_POWER_VARS = POWER_STAGE=$(SQ_POWER_STAGE) POWER_DIR=$(SQ_DIR)/power/$(SQ_POWER_STAGE) \
    POWER_LIMITS=$(SQ_CONFIG:.toml=.limits.toml) POWER_PERIOD_NS=$(SQ_PERIOD)

sq-power: sq-synth
	$(call sq_make,power-estimate) $(SQ_POWER_VARS)

# The project's checks on the level's layout, with its own: hold buffers within release 1.1's count, power at the
# workload, the clock tree with the SRAM leads held at both corners, the placed cells, and the lane gate's proof for
# each of the four groups
SQ_HOLD_BUFFER_LIMIT := 3210

.PHONY: sq-own-checks sq-check-layout sq-check-clock-must-fail sq-compare sq-pin-plan

sq-own-checks: sq
	status=0; \
	$(MAKE) --no-print-directory -k own-checks check-hold-buffers check-hold-buffers-must-fail \
	    clock-tree-report area-report power-estimate power-estimate-must-fail $(SQ_VARS) \
	    HOLD_BUFFER_LIMIT=$(SQ_HOLD_BUFFER_LIMIT) $(SQ_POWER_VARS) || status=1; \
	$(MAKE) --no-print-directory -k sq-check-clock-must-fail sq-check-tile-gate-proof-must-fail || status=1; \
	$(MAKE) --no-print-directory -k -j4 sq-check-tile-gate-proof-all || status=1; \
	exit $$status

# The clock check on a copy of the final layout whose first SRAM is clocked through a delay cell in place of its
# own buffer, which moves its lead out of both windows. It must end on the check's own FAIL, with that SRAM a miss
# at SS and at FF.
SQ_CLOCK_FAULT_DIR = $(SQ_DIR)/own/clock_fault

sq-check-clock-must-fail:
	test -s $(SQ_DIR)/pnr/final.def && test -s $(SQ_DIR)/pnr/final.spef
	rm -rf $(SQ_CLOCK_FAULT_DIR)
	mkdir -p $(SQ_CLOCK_FAULT_DIR)
	sed -E 's/^( *- sram_clock_buffer_0 )BUF[A-Za-z0-9]*_ASAP7_75t_([A-Z]+) /\1HB4xp67_ASAP7_75t_\2 /' \
	    $(SQ_DIR)/pnr/final.def > $(SQ_CLOCK_FAULT_DIR)/final.def
	grep -q '^ *- sram_clock_buffer_0 HB4xp67_ASAP7_75t_' $(SQ_CLOCK_FAULT_DIR)/final.def \
	    || { echo "sq-check-clock-must-fail: no sram_clock_buffer_0 to swap"; exit 1; }
	status=0; CHECK_DEF=$(SQ_CLOCK_FAULT_DIR)/final.def CHECK_SPEF=$(SQ_DIR)/pnr/final.spef $(SQ_VARS) \
	    $(PNR) scripts/check_clock.tcl > $(SQ_CLOCK_FAULT_DIR)/check_clock.log 2>&1 || status=$$?; \
	test $$status = 1 || { tail -20 $(SQ_CLOCK_FAULT_DIR)/check_clock.log; echo "exit status $$status, not 1"; exit 1; }
	tail -1 $(SQ_CLOCK_FAULT_DIR)/check_clock.log | grep -q '^check_clock: FAIL, ' \
	    || { tail -20 $(SQ_CLOCK_FAULT_DIR)/check_clock.log; exit 1; }
	sed -n '/^SRAM lead over the mean/,/^SRAM lead at the fast corner/p' $(SQ_CLOCK_FAULT_DIR)/check_clock.log \
	    | grep 'u_tile_0.g_bank\[0\].u_bank.u_sram.macro' | grep -q miss \
	    || { echo "sq-check-clock-must-fail: tile 0 bank 0 is not a miss at SS"; exit 1; }
	sed -n '/^SRAM lead at the fast corner/,$$p' $(SQ_CLOCK_FAULT_DIR)/check_clock.log \
	    | grep 'u_tile_0.g_bank\[0\].u_bank.u_sram.macro' | grep -q miss \
	    || { echo "sq-check-clock-must-fail: tile 0 bank 0 is not a miss at FF"; exit 1; }
	tail -1 $(SQ_CLOCK_FAULT_DIR)/check_clock.log

# Layout checks: the floorplan and pin plan at each stage, the bus plan on the placed design, each with its
# must-fail input, and the pin plan on the committed abstract
sq-check-layout: sq
	status=0; \
	$(MAKE) --no-print-directory -k sq-check-floorplan sq-check-floorplan-final sq-check-floorplan-must-fail \
	    sq-check-bus-plan sq-check-bus-plan-must-fail sq-check-pin-plan sq-check-pin-plan-must-fail || status=1; \
	exit $$status

# The same reports on releases 1.1 and 1.3, against which the derivative is judged, each in its own folder
sq-compare: eco1 1g25-lp
	status=0; \
	$(MAKE) --no-print-directory -k hold-buffers-report clock-tree-report area-report power-estimate \
	    FINAL_DIR=$(ECO1_PNR_DIR) OWN_DIR=$(BUILD)/compare/eco1 POWER_STAGE=final POWER_DIR=$(BUILD)/compare/eco1/power \
	    POWER_ODB=$(ECO1_PNR_DIR)/final.odb POWER_NETLIST=$(ECO1_PNR_DIR)/final.v POWER_SPEF=$(ECO1_PNR_DIR)/final.spef \
	    POWER_PERIOD_NS=$(BENCH_PERIOD) POWER_LIMITS=$(ECO1_CONFIG:.toml=.limits.toml) || status=1; \
	$(MAKE) --no-print-directory -k hold-buffers-report clock-tree-report area-report power-estimate $(LP_VARS) \
	    OWN_DIR=$(BUILD)/compare/1g25_lp $(LP_POWER_VARS) POWER_DIR=$(BUILD)/compare/1g25_lp/power || status=1; \
	exit $$status
