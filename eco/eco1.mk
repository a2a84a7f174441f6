# ECO 1 on release 1.0's final layout: the core's copy of the ring reset from the ring node's own synchronizer

ECO1_DIR := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1_DIR)/src
ECO1_PATCH := eco/pbuf_eco1.patch
ECO1_DESIGN := eco/pbuf_eco1.json
ECO1_CONFIG := signoff/pbuf_eco1.toml
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_PNR_DIR := $(ECO1_DIR)/pnr
ECO1_RTL_FILES := $(addprefix $(ECO1_SOURCE)/,$(RTL_FILES))
ECO1_BENCH_FILES := $(addprefix $(ECO1_SOURCE)/,$(BENCH_FILES))
ECO1_BENCH_RUNS := $(shell python3 -c "import json; b = json.load(open('$(ECO1_DESIGN)'))['bench']; \
    print(' '.join(','.join(run.split()) for run in b['plusargs']))")

.PHONY: eco1 eco1-source eco1-synth eco1-sim eco1-reason eco1-handoff eco1-handoff-views eco1-own-checks eco1-check-layout

# Patched copy of the RTL and the bench
# The copy is made again whenever the patch or a file it starts from changes.
$(eval $(call content_stamp,$(ECO1_SOURCE)/applied,$(ECO1_PATCH) $(RTL_FILES) $(BENCH_FILES),))
$(ECO1_SOURCE)/applied: $(ECO1_SOURCE)/applied.inputs
	rm -rf $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/tb
	mkdir -p $(ECO1_SOURCE)/tb
	cp -r rtl $(ECO1_SOURCE)/rtl
	cp $(BENCH_FILES) $(ECO1_SOURCE)/tb/
	patch -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch < $(ECO1_PATCH)
	touch $@

$(ECO1_RTL_FILES) $(ECO1_BENCH_FILES): $(ECO1_SOURCE)/applied ;

eco1-source: $(ECO1_SOURCE)/applied

# The patched RTL synthesized again, which equivalence compares with the changed layout
eco1-synth: $(ECO1_SOURCE)/applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL_FILES)"

# The change on the final database of release 1.0
$(eval $(call content_stamp,$(ECO1_PNR_DIR)/final.odb,$(PNR_DIR)/final.odb eco/eco1.tcl $(SDC_FUNC) $(SDC_SHIFT) \
    $(PNR_STAGE_FILES) flow/scenes.tcl flow/gds_merge.py,THREADS=$(THREADS)))
$(ECO1_PNR_DIR)/final.odb: $(ECO1_PNR_DIR)/final.odb.inputs
	mkdir -p $(ECO1_PNR_DIR)/reports
	ECO_START=$(PNR_DIR)/final.odb ECO_DIR=$(ECO1_PNR_DIR) $(PNR) eco/eco1.tcl > $(ECO1_PNR_DIR)/eco1.log 2>&1 \
	    || { tail -20 $(ECO1_PNR_DIR)/eco1.log; exit 1; }
	grep '^eco1:' $(ECO1_PNR_DIR)/eco1.log

$(addprefix $(ECO1_PNR_DIR)/final.,def v spef gds): $(ECO1_PNR_DIR)/final.odb ;

eco1: $(ECO1_PNR_DIR)/final.odb eco1-synth

# Every run of the patched bench in the simulator, the packed ones too, and then release 1.0's runs one by one
eco1-sim: $(ECO1_SOURCE)/applied
	$(MAKE) --no-print-directory sim-rtl SIM_DIR=$(ECO1_DIR)/sim RTL_FILES="$(ECO1_RTL_FILES)" \
	    BENCH_FILES="$(ECO1_BENCH_FILES)" BENCH_RUNS="$(ECO1_BENCH_RUNS)"
	$(MAKE) --no-print-directory sim-rtl SIM_DIR=$(ECO1_DIR)/sim_release_1_0_runs RTL_FILES="$(ECO1_RTL_FILES)" \
	    BENCH_FILES="$(ECO1_BENCH_FILES)"

# The reason for the ECO: the patched bench's ring glitch run fails on release 1.0's RTL
ECO1_REASON_RUN := +test=ring_glitch +seed=13
ECO1_REASON_SAYS := DROPS after glitch
eco1-reason: $(ECO1_SOURCE)/applied
	$(MAKE) --no-print-directory sim-must-fail SIM_DIR=$(ECO1_DIR)/sim BENCH_FILES="$(ECO1_BENCH_FILES)" \
	    SIM_MUST_FAIL_RUN="$(ECO1_REASON_RUN)" SIM_MUST_FAIL_SAYS="$(ECO1_REASON_SAYS)" \
	    SIM_MUST_FAIL_LOG=$(ECO1_DIR)/sim/reason_on_release_1_0.log

# Hand-off views and the project's checks on the ECO's final layout
# The same rules as release 1.0's, pointed at the ECO's layout, views and output folders. The bus plan table
# comes from the placed design, which the ECO keeps.
ECO1_VIEWS := views/eco1
ECO1_CHECKS := FINAL_DIR=$(ECO1_PNR_DIR) HANDOFF_DIR=$(ECO1_DIR)/handoff VIEWS_DIR=$(ECO1_VIEWS) \
    CHECK_VIEWS=$(ECO1_VIEWS) OWN_DIR=$(ECO1_DIR)/own XCHECK_NETLIST=$(ECO1_PNR_DIR)/final.v XCHECK_NETLIST_PLUSARGS=+chains_stitched \
    XCHECK_RTL_FILES="$(ECO1_RTL_FILES)" SIGNOFF_REPORT=$(BUILD)/signoff/pbuf_eco1/report.json \
    SIGNOFF_OUT=$(BUILD)/signoff/pbuf_eco1

eco1-handoff: eco1
	$(MAKE) --no-print-directory handoff $(ECO1_CHECKS)

eco1-handoff-views: eco1
	$(MAKE) --no-print-directory handoff-views $(ECO1_CHECKS)

eco1-own-checks: eco1
	$(MAKE) --no-print-directory -k own-checks $(ECO1_CHECKS)

eco1-check-layout: eco1
	$(MAKE) --no-print-directory check-layout-final $(ECO1_CHECKS)
