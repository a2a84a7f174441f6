# Chuzhou-PBUF build

TOP := pbuf
BUILD ?= build
THREADS ?= 4

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

empty :=
space := $(empty) $(empty)
comma := ,

# Deferral entries per bank: the RTL default, which sign-off's bench and netlist comparisons use too
RTL_DEFER_DEPTH := $(shell sed -n 's/^ *parameter int DEFER_DEPTH = \([0-9]*\).*/\1/p' rtl/pbuf.sv)
DEFER_DEPTH ?= $(RTL_DEFER_DEPTH)
$(if $(DEFER_DEPTH),,$(error rtl/pbuf.sv gives no default for DEFER_DEPTH))

# Sources, as design.json lists them
design = $(shell python3 -c "import json; d = json.load(open('design.json')); b = d['bench'] or {}; print($(1))")
RTL_FILES := $(call design,' '.join(d['files']))
BENCH_TOP := $(call design,b.get('top', ''))
BENCH_FILES := $(call design,' '.join(b.get('files', [])))
BENCH_RUNS := $(call design,' '.join(','.join(run.split()) for run in b.get('plusargs', [])))
BENCH_PERIOD := $(call design,d['clocks'][0]['period_ns'])
# Constraints by mode, release 1.0's or a speed grade's
SDC_DIR ?= flow/constraints
SDC_FUNC := $(SDC_DIR)/pbuf_func.sdc
SDC_SHIFT := $(SDC_DIR)/pbuf_shift.sdc
SIGNOFF_CONFIG := signoff/pbuf.toml

# Kit views by corner and threshold voltage, with the SRAM's only view last
# The bank SRAM is the full-width macro, or the half of the half-width derivative.
SRAM_MASTER ?= fakeram_256x128
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
kit_libs = $(foreach vt,$(2),\
    $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
    $(KIT_LIB)/$(SRAM_MASTER).lib
VT_FLAVOURS := LVT RVT SLVT
LIBS_SLOW := $(call kit_libs,SS,$(VT_FLAVOURS))
LIBS_TYPICAL := $(call kit_libs,TT,$(VT_FLAVOURS))
LIBS_FAST := $(call kit_libs,FF,$(VT_FLAVOURS))
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF := $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef

# The kit's own list, and the flip-flops and latches that have no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# Synthesis maps to LVT. The RVT views serve only the cells that the wrappers instantiate.
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_LIBS := $(call kit_libs,SS,LVT RVT)

# Layout stages, and the one whose netlist CI proves
PNR_DIR := $(BUILD)/pnr
# The final layout that the hand-off views and the project's checks read: release 1.0's, or an ECO's
FINAL_DIR ?= $(PNR_DIR)
PNR_LAST_CI_STAGE ?= place
EQUIV_NETLIST ?= $(PNR_DIR)/$(PNR_LAST_CI_STAGE).v

# Layout settings that a speed grade reads after the flow's own; empty for releases 1.0 and 1.1
FLOW_SETTINGS ?=

# A test of the ports whose power placement and repair price; none for releases 1.0 to 1.2
POWER_TEST_VCD ?=

export TOP BUILD THREADS DEFER_DEPTH RTL_FILES SDC_FUNC SDC_SHIFT FLOW_SETTINGS PLATFORM_DIR LIBS_SLOW LIBS_TYPICAL LIBS_FAST
export POWER_TEST_VCD
export SRAM_MASTER TECH_LEF CELL_LEFS MACRO_LEF DONT_USE SYNTH_DIR SYNTH_NETLIST SYNTH_LIBS PNR_DIR PNR_LAST_CI_STAGE FINAL_DIR

.PHONY: all lint sim synth equiv model ci signoff FORCE
all: synth

# Content stamps
# $(call content_stamp,PRODUCT,FILES,SETTINGS) gives PRODUCT.inputs, the sha256 of the files and the settings. Its
# date moves only when that content changes, so a product that depends on it alone is redone for a change of
# content and not for a new date. Files that are products themselves are made first.
define content_stamp
$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Tcl scripts with every script they source from their own folder, and those in turn
# A sourced file that is missing stops make at once. Left to the stage, it would fail only when the stage runs.
tcl_sourced_names = $(shell sed -n 's/^ *source \[file join \[file dirname \[info script\]\] \([^] ]*\)\].*/\1/p' $(1))
tcl_sources = $(foreach script,$(1),$(if $(wildcard $(script)),,$(error $(script) is sourced by the flow but missing))\
    $(script) $(call tcl_sources,$(addprefix $(dir $(script)),$(call tcl_sourced_names,$(script)))))

# A list with each word once, at its first place
unique = $(strip $(if $(1),$(firstword $(1)) $(call unique,$(filter-out $(firstword $(1)),$(1)))))

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include scripts/own_checks.mk
include scripts/pin_match.mk
include eco/eco1.mk
include eco/eco2.mk
include eco/deferrals_proof.mk
include grade/1g25.mk
include grade/1g25_lp.mk
include grade/sq.mk
include grade/m64.mk
include scripts/tile_gate.mk
include scripts/tile_gate_proof.mk
include scripts/floorplan_sq.mk
include scripts/bus_plan_sq.mk
include scripts/power.mk
include scripts/layout_reports.mk
include scripts/spares.mk
include model/model.mk

$(eval $(call content_stamp,$(SYNTH_NETLIST),$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,\
    DEFER_DEPTH=$(DEFER_DEPTH) $(SYNTH_LIBS) $(DONT_USE) $(SYNTH_VERSION)))
$(eval $(call content_stamp,$(EQUIV_DIR)/pass,$(RTL_FILES) $(EQUIV_NETLIST) $(SYNTH_NETLIST) \
    tools/equiv.yaml tools/drop_output.py tools/tools.mk,\
    DEFER_DEPTH=$(DEFER_DEPTH) $(SYNTH_VERSION) $(EQUIV_VERSION)))

# Each layout stage writes its DEF and netlist beside its database
$(PNR_DIR)/%.def $(PNR_DIR)/%.v: $(PNR_DIR)/%.odb ;

lint: lint-rtl
	verilator --lint-only -Wall -Wno-fatal --top-module $(TOP) -GDEFER_DEPTH=$(DEFER_DEPTH) $(CELL_MODELS) $(RTL_FILES)

sim: sim-rtl

synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_DIR)/pass

# Constraints, macros and supplies of the placed design
.PHONY: check-placed
check-placed: $(PNR_DIR)/$(PNR_LAST_CI_STAGE).def
	PLACED_DEF=$< scripts/ci_placed.sh

# CI: the bench with its coverage and mutants in sign-off, the flow to global placement, equivalence, early sign-off
# and the layout checks
ci:
	scripts/ci_steps.sh

# Sign-off of release 1.0, of ECO 1, of the 1.25 GHz grade, of the grade laid out for power, of the square and
# half-width derivatives and of ECO 2, from the sources to GDS, then the project's own checks on the seven layouts,
# each run to its end. Two sign-off runs go side by side, each with its own log in build/signoff: the grade, release
# 1.0, the square derivative and ECO 2 in one lane, ECO 1, the power level and the half-width derivative in the
# other, which keeps the memory of three whole runs off the machine at once. A release run adds
# SIGNOFF_FLAGS=--record, which writes each configuration's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: final handoff eco1 eco1-handoff 1g25 1g25-handoff 1g25-lp 1g25-lp-handoff sq sq-handoff m64 m64-handoff \
    eco2 eco2-handoff
	mkdir -p $(BUILD)/signoff
	status=0; \
	{ signoff run $(G25_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$(TOP)_1g25.log 2>&1; \
	    echo $$? > $(BUILD)/signoff/$(TOP)_1g25.status; \
	    signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$(TOP).log 2>&1; \
	    echo $$? > $(BUILD)/signoff/$(TOP).status; \
	    signoff run $(SQ_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$(TOP)_sq.log 2>&1; \
	    echo $$? > $(BUILD)/signoff/$(TOP)_sq.status; \
	    signoff run $(ECO2_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$(TOP)_eco2.log 2>&1; \
	    echo $$? > $(BUILD)/signoff/$(TOP)_eco2.status; } & lane=$$!; \
	{ signoff run $(ECO1_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$(TOP)_eco1.log 2>&1; \
	    echo $$? > $(BUILD)/signoff/$(TOP)_eco1.status; \
	    signoff run $(LP_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$(TOP)_1g25_lp.log 2>&1; \
	    echo $$? > $(BUILD)/signoff/$(TOP)_1g25_lp.status; \
	    signoff run $(M64_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$(TOP)_m64.log 2>&1; \
	    echo $$? > $(BUILD)/signoff/$(TOP)_m64.status; } & other=$$!; \
	wait $$lane; \
	wait $$other; \
	for run in $(TOP) $(TOP)_eco1 $(TOP)_1g25 $(TOP)_1g25_lp $(TOP)_sq $(TOP)_m64 $(TOP)_eco2; do \
	    test "$$(cat $(BUILD)/signoff/$$run.status)" = 0 || status=1; \
	done; \
	cat $(BUILD)/signoff/$(TOP).log $(BUILD)/signoff/$(TOP)_eco1.log $(BUILD)/signoff/$(TOP)_1g25.log \
	    $(BUILD)/signoff/$(TOP)_1g25_lp.log $(BUILD)/signoff/$(TOP)_sq.log $(BUILD)/signoff/$(TOP)_m64.log \
	    $(BUILD)/signoff/$(TOP)_eco2.log; \
	$(MAKE) --no-print-directory -k check-layout check-layout-final own-checks || status=1; \
	$(MAKE) --no-print-directory -k eco1-check-layout eco1-own-checks || status=1; \
	$(MAKE) --no-print-directory -k 1g25-check-layout 1g25-own-checks 1g25-pin-match || status=1; \
	$(MAKE) --no-print-directory -k 1g25-lp-check-layout 1g25-lp-own-checks 1g25-lp-pin-match 1g25-lp-compare || status=1; \
	$(MAKE) --no-print-directory -k sq-check-layout sq-own-checks sq-compare || status=1; \
	$(MAKE) --no-print-directory -k m64-check-layout m64-own-checks m64-compare || status=1; \
	$(MAKE) --no-print-directory -k eco2-check-layout eco2-own-checks eco2-check-deferrals-proof \
	    eco2-check-deferrals-proof-must-fail eco2-equiv-patch || status=1; \
	exit $$status
