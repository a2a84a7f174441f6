# ECO 2 on release 1.1's final layout: the deferral count at ring address 0x13, and spare cells for metal-only fixes

ECO2_DIR ?= $(BUILD)/eco2
ECO2_SOURCE := $(ECO2_DIR)/src
ECO2_PATCH := eco/pbuf_eco2.patch
ECO2_DESIGN := eco/pbuf_eco2.json
ECO2_CONFIG := signoff/pbuf_eco2.toml
ECO2_SETTINGS ?= flow/settings_eco2.tcl
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_PNR_DIR := $(ECO2_DIR)/pnr
ECO2_VIEWS := views/eco2
ECO2_RTL_FILES := $(addprefix $(ECO2_SOURCE)/,$(RTL_FILES))
ECO2_BENCH_FILES := $(addprefix $(ECO2_SOURCE)/,$(BENCH_FILES))
ECO2_BENCH_RUNS := $(shell python3 -c "import json; b = json.load(open('$(ECO2_DESIGN)'))['bench']; \
    print(' '.join(','.join(run.split()) for run in b['plusargs']))")
ECO2_STAGE_FILES := $(call unique,flow/kit.tcl flow/settings.tcl flow/vt.tcl flow/scenes.tcl $(PNR_HOOKS) \
    $(call tcl_sources,$(ECO2_SETTINGS)) $(SDC_FUNC) $(SDC_SHIFT))

.PHONY: eco2 eco2-source eco2-synth eco2-patch eco2-route eco2-sim eco2-equiv-synth eco2-equiv-patch eco2-handoff \
    eco2-handoff-views eco2-own-checks eco2-check-layout eco2-lint

# Release 1.1's sources with the change
$(eval $(call content_stamp,$(ECO2_SOURCE)/applied,$(ECO2_PATCH) $(ECO1_PATCH) $(RTL_FILES) $(BENCH_FILES),))
$(ECO2_SOURCE)/applied: $(ECO2_SOURCE)/applied.inputs $(ECO1_SOURCE)/applied
	rm -rf $(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/tb
	mkdir -p $(ECO2_SOURCE)
	cp -r $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/tb $(ECO2_SOURCE)/
	patch -d $(ECO2_SOURCE) -p1 --no-backup-if-mismatch < $(ECO2_PATCH)
	touch $@

$(ECO2_RTL_FILES) $(ECO2_BENCH_FILES): $(ECO2_SOURCE)/applied ;

eco2-source: $(ECO2_SOURCE)/applied

eco2-lint: $(ECO2_SOURCE)/applied
	$(MAKE) --no-print-directory lint RTL_FILES="$(ECO2_RTL_FILES)"

# The changed RTL synthesized with release 1.1's settings
eco2-synth: $(ECO2_SOURCE)/applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)"

# The patch: the fan-in cones of every new or changed register, against release 1.1's own synthesized netlist
# The cones stop at the reset synchronizers' test-mode bypass gates and take their outputs, since a copy of such a
# gate brings back the consensus term that lets a reset pin reach logic past its synchronizer.
ECO2_LEAF_CELLS := ^u_(ring_reset|core_reset|ring_reset_core)\._
ECO2_LEFS := $(CELL_LEFS) $(MACRO_LEF)
ECO2_LIBS := $(wildcard $(KIT_LIB)/asap7sc7p5t_*_TT_nldm_2*.lib*)
$(eval $(call content_stamp,$(ECO2_PNR_DIR)/patch.tcl,$(ECO1_SYNTH_DIR)/$(TOP).v $(ECO2_SYNTH_DIR)/$(TOP).v \
    eco/cones.py $(ECO2_LEFS) $(ECO2_LIBS),))
$(ECO2_PNR_DIR)/patch.tcl: $(ECO2_PNR_DIR)/patch.tcl.inputs
	mkdir -p $(@D) $(ECO2_PNR_DIR)/miter
	python3 eco/cones.py --old $(ECO1_SYNTH_DIR)/$(TOP).v --new $(ECO2_SYNTH_DIR)/$(TOP).v --lef $(ECO2_LEFS) \
	    --lib $(ECO2_LIBS) --sat "$(SAT)" --work $(ECO2_PNR_DIR)/miter --leaf-cells '$(ECO2_LEAF_CELLS)' \
	    --prefix eco2 --tcl $@.new \
	    --report $(ECO2_PNR_DIR)/patch.txt
	mv $@.new $@

# Both netlists are made first, by their own rules, so that the stamps below find them.
eco2-patch: eco1-synth eco2-synth
	$(MAKE) --no-print-directory $(ECO2_PNR_DIR)/patch.tcl

# The change on release 1.1's final database: the patch, its placement, clock leaves and scan hops, the spare
# clusters, and the route of every net whose pins changed
$(eval $(call content_stamp,$(ECO2_PNR_DIR)/route.odb,$(ECO1_PNR_DIR)/final.odb $(ECO1_PNR_DIR)/final.spef \
    $(ECO2_PNR_DIR)/patch.tcl eco/eco2.tcl $(ECO2_STAGE_FILES),THREADS=$(THREADS)))
$(ECO2_PNR_DIR)/route.odb: $(ECO2_PNR_DIR)/route.odb.inputs
	mkdir -p $(ECO2_PNR_DIR)/reports
	ECO_START=$(ECO1_PNR_DIR)/final.odb ECO_START_SPEF=$(ECO1_PNR_DIR)/final.spef ECO_PATCH=$(ECO2_PNR_DIR)/patch.tcl \
	    ECO_DIR=$(ECO2_PNR_DIR) \
	    FLOW_SETTINGS=$(ECO2_SETTINGS) $(PNR) eco/eco2.tcl > $(ECO2_PNR_DIR)/eco2.log 2>&1 \
	    || { tail -20 $(ECO2_PNR_DIR)/eco2.log; exit 1; }
	grep '^eco2:' $(ECO2_PNR_DIR)/eco2.log

$(ECO2_PNR_DIR)/patch.v: $(ECO2_PNR_DIR)/route.odb ;

eco2-route: eco2-patch
	$(MAKE) --no-print-directory $(ECO2_PNR_DIR)/route.odb

# Repair rounds on the routed wires and the finish, by release 1.0's own stage scripts
$(eval $(call content_stamp,$(ECO2_PNR_DIR)/eco.odb,$(call unique,$(ECO2_PNR_DIR)/route.odb \
    $(call tcl_sources,flow/eco.tcl) flow/sram_leads.tcl flow/tile_clocks.tcl $(ECO2_STAGE_FILES)),THREADS=$(THREADS)))
$(ECO2_PNR_DIR)/eco.odb: $(ECO2_PNR_DIR)/eco.odb.inputs
	PNR_DIR=$(ECO2_PNR_DIR) FLOW_SETTINGS=$(ECO2_SETTINGS) $(PNR) flow/eco.tcl > $(ECO2_PNR_DIR)/eco.log 2>&1 \
	    || { tail -20 $(ECO2_PNR_DIR)/eco.log; exit 1; }

$(eval $(call content_stamp,$(ECO2_PNR_DIR)/final.odb,$(call unique,$(ECO2_PNR_DIR)/eco.odb \
    $(call tcl_sources,flow/finish.tcl) flow/gds_merge.py $(ECO2_STAGE_FILES)),THREADS=$(THREADS)))
$(ECO2_PNR_DIR)/final.odb: $(ECO2_PNR_DIR)/final.odb.inputs
	PNR_DIR=$(ECO2_PNR_DIR) FLOW_SETTINGS=$(ECO2_SETTINGS) $(PNR) flow/finish.tcl > $(ECO2_PNR_DIR)/finish.log 2>&1 \
	    || { tail -20 $(ECO2_PNR_DIR)/finish.log; exit 1; }

$(addprefix $(ECO2_PNR_DIR)/final.,def v spef gds): $(ECO2_PNR_DIR)/final.odb ;

eco2: eco2-patch
	$(MAKE) --no-print-directory $(ECO2_PNR_DIR)/final.odb

# Every run of the changed bench in the simulator
eco2-sim: $(ECO2_SOURCE)/applied
	$(MAKE) --no-print-directory sim-rtl SIM_DIR=$(ECO2_DIR)/sim RTL_FILES="$(ECO2_RTL_FILES)" \
	    BENCH_FILES="$(ECO2_BENCH_FILES)" BENCH_RUNS="$(ECO2_BENCH_RUNS)"

# Equivalence with the changed RTL: of its synthesized netlist, and of the patched layout netlist, which is the
# level's synthesized netlist
eco2-equiv-synth: eco2-synth
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO2_SYNTH_DIR)/$(TOP).v EQUIV_DIR=$(ECO2_DIR)/equiv_synth \
	    SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)"

# The patched netlist is taken as it stands (make -o), since its rules lead back through release 1.1's layout to
# release 1.0's, which the sub-make would otherwise redo from the changed RTL's synthesis folder.
eco2-equiv-patch: eco2-route
	$(MAKE) --no-print-directory -o $(ECO2_PNR_DIR)/patch.v equiv EQUIV_NETLIST=$(ECO2_PNR_DIR)/patch.v \
	    EQUIV_DIR=$(ECO2_DIR)/equiv_patch SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)"

# Hand-off views and the project's checks on the ECO's final layout, with timing models from the hand-off SPEF
ECO2_CHECKS := FINAL_DIR=$(ECO2_PNR_DIR) \
    HANDOFF_DIR=$(ECO2_DIR)/handoff HANDOFF_REFERENCE_PICK=slack HANDOFF_MODEL_SPEF=$(ECO2_DIR)/handoff/pbuf.spef \
    VIEWS_DIR=$(ECO2_VIEWS) CHECK_VIEWS=$(ECO2_VIEWS) OWN_DIR=$(ECO2_DIR)/own \
    XCHECK_NETLIST=$(ECO2_PNR_DIR)/final.v XCHECK_NETLIST_PLUSARGS=+chains_stitched XCHECK_RTL_FILES="$(ECO2_RTL_FILES)" \
    SIGNOFF_REPORT=$(BUILD)/signoff/pbuf_eco2/report.json SIGNOFF_OUT=$(BUILD)/signoff/pbuf_eco2

eco2-handoff: eco2
	$(MAKE) --no-print-directory handoff $(ECO2_CHECKS)

eco2-handoff-views: eco2
	$(MAKE) --no-print-directory handoff-views $(ECO2_CHECKS)

eco2-check-layout: eco2
	$(MAKE) --no-print-directory check-layout-final $(ECO2_CHECKS)

# The project's checks on the ECO's layout, with its own: at most 100 hold buffers more than release 1.1's 3,210 and
# none more than its 27 at SRAM inputs, the spare cells, release 1.1's pins, and every clock sink's arrival against
# release 1.1's
ECO2_HOLD_BUFFER_LIMIT := 3310
ECO2_HOLD_BUFFER_SRAM_LIMIT := 27
ECO2_POWER_VARS := POWER_STAGE=final POWER_ODB=$(ECO2_PNR_DIR)/final.odb POWER_NETLIST=$(ECO2_PNR_DIR)/final.v \
    POWER_SPEF=$(ECO2_PNR_DIR)/final.spef POWER_DIR=$(ECO2_DIR)/power/final POWER_BENCH="$(ECO2_BENCH_FILES)" \
    POWER_PERIOD_NS=0.888 POWER_LIMITS=$(ECO2_CONFIG:.toml=.limits.toml)

.PHONY: eco2-pin-match eco2-clock-sinks eco2-spares-view

eco2-own-checks: eco2
	status=0; \
	$(MAKE) --no-print-directory -k own-checks check-hold-buffers check-hold-buffers-must-fail \
	    check-hold-buffers-sram-must-fail clock-tree-report area-report check-spares check-spares-must-fail \
	    $(ECO2_CHECKS) HOLD_BUFFER_LIMIT=$(ECO2_HOLD_BUFFER_LIMIT) HOLD_BUFFER_SRAM_LIMIT=$(ECO2_HOLD_BUFFER_SRAM_LIMIT) \
	    || status=1; \
	$(MAKE) --no-print-directory -k eco2-pin-match eco2-clock-sinks || status=1; \
	exit $$status

eco2-pin-match:
	$(MAKE) --no-print-directory check-pin-match check-pin-match-must-fail PIN_REFERENCE_VIEWS=views/eco1 \
	    CHECK_VIEWS=$(ECO2_VIEWS) OWN_DIR=$(ECO2_DIR)/own

eco2-clock-sinks: eco2
	$(MAKE) --no-print-directory clock-sinks-compare CLOCK_SINKS_FIRST=$(ECO1_PNR_DIR)/final.odb \
	    CLOCK_SINKS_FIRST_SPEF=$(ECO1_PNR_DIR)/final.spef CLOCK_SINKS_SECOND=$(ECO2_PNR_DIR)/final.odb \
	    CLOCK_SINKS_SECOND_SPEF=$(ECO2_PNR_DIR)/final.spef CLOCK_SINKS_DIR=$(ECO2_DIR)/own/clock_sinks

# The spare cells' view, written from the final DEF
eco2-spares-view: eco2
	$(MAKE) --no-print-directory spares-view $(ECO2_CHECKS)
