# Release 1.2: release 1.1's function at 1.25 GHz, in release 1.0's outline, pins and supply straps

G25_DIR ?= $(BUILD)/1g25
G25_CONFIG := signoff/pbuf_1g25.toml
G25_DESIGN := grade/pbuf_1g25.json
G25_SDC_DIR := flow/constraints/1g25
G25_SETTINGS ?= flow/settings_1g25.tcl
G25_VIEWS := views/1g25
G25_PERIOD := $(shell python3 -c "import json; print(json.load(open('$(G25_DESIGN)'))['clocks'][0]['period_ns'])")

# Release 1.1's patched copy of the RTL and bench
G25_RTL_FILES := $(ECO1_RTL_FILES)
G25_BENCH_FILES := $(ECO1_BENCH_FILES)

# The base rules, pointed at the grade's constraints, settings, sources and folders
G25_VARS := SDC_DIR=$(G25_SDC_DIR) FLOW_SETTINGS=$(G25_SETTINGS) PIN_REFERENCE=views/pbuf.lef RTL_FILES="$(G25_RTL_FILES)" \
    SYNTH_DIR=$(G25_DIR)/synth PNR_DIR=$(G25_DIR)/pnr FINAL_DIR=$(G25_DIR)/pnr \
    EQUIV_NETLIST=$(G25_DIR)/pnr/$(PNR_LAST_CI_STAGE).v EQUIV_DIR=$(G25_DIR)/equiv \
    HANDOFF_DIR=$(G25_DIR)/handoff HANDOFF_REFERENCE_PICK=slack HANDOFF_MODEL_SPEF=$(G25_DIR)/handoff/pbuf.spef VIEWS_DIR=$(G25_VIEWS) CHECK_VIEWS=$(G25_VIEWS) OWN_DIR=$(G25_DIR)/own \
    XCHECK_NETLIST=$(G25_DIR)/pnr/final.v XCHECK_NETLIST_PLUSARGS=+chains_stitched XCHECK_RTL_FILES="$(G25_RTL_FILES)" \
    SIGNOFF_REPORT=$(BUILD)/signoff/pbuf_1g25/report.json SIGNOFF_OUT=$(BUILD)/signoff/pbuf_1g25
g25_make = $(MAKE) --no-print-directory $(1) $(G25_VARS)

.PHONY: 1g25 1g25-synth 1g25-place 1g25-equiv 1g25-check-placed 1g25-sim 1g25-handoff 1g25-handoff-views \
    1g25-own-checks 1g25-check-layout 1g25-picture

1g25-synth: $(ECO1_SOURCE)/applied
	$(call g25_make,synth)

1g25-place: 1g25-synth
	$(call g25_make,place)

1g25-equiv: 1g25-place
	$(call g25_make,equiv)

1g25-check-placed: 1g25-place
	$(call g25_make,check-placed)

1g25: 1g25-synth
	$(call g25_make,final)

# The bench of release 1.1, every run at the grade's period
1g25-sim: $(ECO1_SOURCE)/applied
	$(MAKE) --no-print-directory sim-rtl SIM_DIR=$(G25_DIR)/sim RTL_FILES="$(G25_RTL_FILES)" \
	    BENCH_FILES="$(G25_BENCH_FILES)" BENCH_RUNS="$(ECO1_BENCH_RUNS)" BENCH_PERIOD=$(G25_PERIOD)

# Hand-off views and the project's checks on the grade's layout
1g25-handoff: 1g25
	$(call g25_make,handoff)

1g25-handoff-views: 1g25
	$(call g25_make,handoff-views)

1g25-own-checks: 1g25
	$(MAKE) --no-print-directory -k own-checks $(G25_VARS)

1g25-check-layout: 1g25
	$(MAKE) --no-print-directory -k check-layout check-layout-final check-bus-plan-must-fail $(G25_VARS)

1g25-picture: 1g25-place
	$(call g25_make,picture)

# One layout stage of the grade, such as 1g25-stage-cts
1g25-stage-%: 1g25-synth
	$(call g25_make,$*)

# Worst setup paths of a placed stage of the grade by class
1g25-paths:
	$(call g25_make,paths)

# The grade's pins, pin order and supply straps against release 1.0's, and the check seen to fail on a moved pin
.PHONY: 1g25-pin-match
1g25-pin-match:
	$(MAKE) --no-print-directory check-pin-match check-pin-match-must-fail CHECK_VIEWS=$(G25_VIEWS) OWN_DIR=$(G25_DIR)/own

# The grade's floorplan picture and its routed block in full
.PHONY: 1g25-pictures
1g25-pictures: 1g25
	$(call g25_make,pictures)
