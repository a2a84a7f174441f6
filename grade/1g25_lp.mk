# Release 1.3: the 1.25 GHz grade laid out again for power and area, in release 1.2's outline, pins and clocks

LP_DIR ?= $(BUILD)/1g25_lp
LP_SOURCE := $(LP_DIR)/src
LP_PATCH := grade/pbuf_1g25_lp.patch
LP_CONFIG := signoff/pbuf_1g25_lp.toml
LP_DESIGN := grade/pbuf_1g25_lp.json
LP_SDC_DIR := flow/constraints/1g25_lp
LP_SETTINGS ?= flow/settings_1g25_lp.tcl
LP_VIEWS := views/1g25_lp
LP_PERIOD := $(shell python3 -c "import json; print(json.load(open('$(LP_DESIGN)'))['clocks'][0]['period_ns'])")

# Release 1.2's sources with the power patch
# The bench stays release 1.1's. The kit cells that the patch instantiates have their models beside the patch.
LP_RTL_FILES := $(addprefix $(LP_SOURCE)/,$(RTL_FILES))
LP_BENCH_FILES := $(G25_BENCH_FILES)
LP_CELL_MODELS := $(CELL_MODELS) $(wildcard grade/models/*.v)

$(eval $(call content_stamp,$(LP_SOURCE)/applied,$(LP_PATCH) $(G25_RTL_FILES),))
$(LP_SOURCE)/applied: $(LP_SOURCE)/applied.inputs
	rm -rf $(LP_SOURCE)/rtl
	mkdir -p $(LP_SOURCE)
	cp -r $(ECO1_SOURCE)/rtl $(LP_SOURCE)/rtl
	patch -d $(LP_SOURCE) -p1 --no-backup-if-mismatch < $(LP_PATCH)
	touch $@

$(LP_RTL_FILES): $(LP_SOURCE)/applied ;

# Port activity of the workload's measured window, whose power placement and repair price
LP_POWER_TEST_VCD := $(LP_DIR)/power_test/ports.vcd

# The base rules' own runs, which name the level's sources on their command line, take the file as made.
ifneq ($(origin RTL_FILES),command line)
$(LP_POWER_TEST_VCD): $(LP_SOURCE)/applied $(LP_BENCH_FILES) grade/power_ports.sv
	mkdir -p $(@D)
	rm -f $@
	timeout 600 $(SIM_WRAPPER) power_ports $(LP_CELL_MODELS) $(LP_RTL_FILES) $(LP_BENCH_FILES) grade/power_ports.sv \
	    +test=workload +seed=1 +period_ns=$(LP_PERIOD) +vcd=$@ > $(@D)/sim.log 2>&1 || { tail -20 $(@D)/sim.log; exit 1; }
	test -s $@ || { tail -20 $(@D)/sim.log; echo "no port activity written"; exit 1; }
endif

# The base rules, pointed at the level's constraints, settings, sources and folders
LP_VARS := SDC_DIR=$(LP_SDC_DIR) FLOW_SETTINGS=$(LP_SETTINGS) PIN_REFERENCE=views/pbuf.lef RTL_FILES="$(LP_RTL_FILES)" \
    POWER_TEST_VCD=$(LP_POWER_TEST_VCD) \
    CELL_MODELS="$(LP_CELL_MODELS)" \
    SYNTH_DIR=$(LP_DIR)/synth PNR_DIR=$(LP_DIR)/pnr FINAL_DIR=$(LP_DIR)/pnr \
    EQUIV_NETLIST=$(LP_DIR)/pnr/$(PNR_LAST_CI_STAGE).v EQUIV_DIR=$(LP_DIR)/equiv \
    HANDOFF_DIR=$(LP_DIR)/handoff HANDOFF_REFERENCE_PICK=slack HANDOFF_MODEL_SPEF=$(LP_DIR)/handoff/pbuf.spef \
    VIEWS_DIR=$(LP_VIEWS) CHECK_VIEWS=$(LP_VIEWS) OWN_DIR=$(LP_DIR)/own \
    XCHECK_NETLIST=$(LP_DIR)/pnr/final.v XCHECK_NETLIST_PLUSARGS=+chains_stitched XCHECK_RTL_FILES="$(LP_RTL_FILES)" \
    SIGNOFF_REPORT=$(BUILD)/signoff/pbuf_1g25_lp/report.json SIGNOFF_OUT=$(BUILD)/signoff/pbuf_1g25_lp
lp_make = $(MAKE) --no-print-directory $(1) $(LP_VARS)

.PHONY: 1g25-lp 1g25-lp-source 1g25-lp-synth 1g25-lp-place 1g25-lp-equiv 1g25-lp-equiv-cts 1g25-lp-check-placed 1g25-lp-sim \
    1g25-lp-lint 1g25-lp-handoff 1g25-lp-handoff-views 1g25-lp-own-checks 1g25-lp-check-layout 1g25-lp-picture \
    1g25-lp-pin-match 1g25-lp-pictures 1g25-lp-paths 1g25-lp-power

1g25-lp-source: $(LP_SOURCE)/applied

1g25-lp-lint: $(LP_SOURCE)/applied
	$(call lp_make,lint)

1g25-lp-synth: $(LP_SOURCE)/applied $(LP_POWER_TEST_VCD)
	$(call lp_make,synth)

1g25-lp-place: 1g25-lp-synth
	$(call lp_make,place)

1g25-lp-equiv: 1g25-lp-place
	$(call lp_make,equiv)

# The clock tree stage's netlist, whose scan chains are stitched a second time by clock branch
1g25-lp-equiv-cts: 1g25-lp-synth
	$(call lp_make,cts)
	$(call lp_make,equiv) EQUIV_NETLIST=$(LP_DIR)/pnr/cts.v EQUIV_DIR=$(LP_DIR)/equiv_cts

1g25-lp-check-placed: 1g25-lp-place
	$(call lp_make,check-placed)

1g25-lp: 1g25-lp-synth
	$(call lp_make,final)

# The bench of release 1.1, every run at the grade's period
1g25-lp-sim: $(LP_SOURCE)/applied
	$(MAKE) --no-print-directory sim-rtl SIM_DIR=$(LP_DIR)/sim RTL_FILES="$(LP_RTL_FILES)" CELL_MODELS="$(LP_CELL_MODELS)" \
	    BENCH_FILES="$(LP_BENCH_FILES)" BENCH_RUNS="$(ECO1_BENCH_RUNS)" BENCH_PERIOD=$(LP_PERIOD)

# Hand-off views and the project's checks on the level's layout
1g25-lp-handoff: 1g25-lp
	$(call lp_make,handoff)

1g25-lp-handoff-views: 1g25-lp
	$(call lp_make,handoff-views)

# The project's checks, with the level's own: hold buffers within release 1.1's count, power at the workload,
# the clock tree and the placed cells
LP_HOLD_BUFFER_LIMIT := 3210

1g25-lp-own-checks: 1g25-lp
	status=0; \
	$(MAKE) --no-print-directory -k own-checks check-hold-buffers check-hold-buffers-must-fail clock-tree-report \
	    area-report power-estimate power-estimate-must-fail $(LP_VARS) HOLD_BUFFER_LIMIT=$(LP_HOLD_BUFFER_LIMIT) \
	    $(LP_POWER_VARS) || status=1; \
	$(MAKE) --no-print-directory -k check-tile-gate check-tile-gate-must-fail || status=1; \
	exit $$status

# The same reports on releases 1.1 and 1.2, against which release 1.3 is judged, each in its own folder
.PHONY: 1g25-lp-compare
1g25-lp-compare: eco1 1g25
	status=0; \
	$(MAKE) --no-print-directory -k hold-buffers-report clock-tree-report area-report FINAL_DIR=$(ECO1_PNR_DIR) \
	    OWN_DIR=$(BUILD)/compare/eco1 || status=1; \
	$(MAKE) --no-print-directory -k hold-buffers-report clock-tree-report area-report power-estimate $(G25_VARS) \
	    OWN_DIR=$(BUILD)/compare/1g25 POWER_STAGE=final POWER_DIR=$(BUILD)/compare/1g25/power || status=1; \
	exit $$status

1g25-lp-check-layout: 1g25-lp
	$(MAKE) --no-print-directory -k check-layout check-layout-final check-bus-plan-must-fail $(LP_VARS)

1g25-lp-picture: 1g25-lp-place
	$(call lp_make,picture)

# One layout stage of the level, such as 1g25-lp-stage-cts
1g25-lp-stage-%: 1g25-lp-synth
	$(call lp_make,$*)

1g25-lp-paths:
	$(call lp_make,paths)

# Power at the workload by group and unit, of one stage of the level: place, cts, route, eco or final
LP_POWER_STAGE ?= final
LP_POWER_VARS = POWER_STAGE=$(LP_POWER_STAGE) POWER_DIR=$(LP_DIR)/power/$(LP_POWER_STAGE) POWER_LIMITS=$(LP_CONFIG:.toml=.limits.toml)

1g25-lp-power: 1g25-lp-synth
	$(call lp_make,power-estimate) $(LP_POWER_VARS)

# Pins, pin order and supply straps against release 1.0's, and the check seen to fail on a moved pin
1g25-lp-pin-match:
	$(MAKE) --no-print-directory check-pin-match check-pin-match-must-fail CHECK_VIEWS=$(LP_VIEWS) OWN_DIR=$(LP_DIR)/own

1g25-lp-pictures: 1g25-lp
	$(call lp_make,pictures)
