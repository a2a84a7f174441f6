# Project checks beyond sign-off

OWN_DIR ?= $(BUILD)/own
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_RTL_FILES ?= $(RTL_FILES)
XCHECK_NETLIST_PLUSARGS ?=
SCAN_NETLIST ?= $(FINAL_DIR)/final.v
VT_DEF ?= $(FINAL_DIR)/final.def
CLOCK_DEF ?= $(FINAL_DIR)/final.def
CLOCK_SPEF ?= $(wildcard $(CLOCK_DEF:.def=.spef))
SRAM_MODEL := tb/models/$(SRAM_MASTER).v

.PHONY: own-checks xcheck xcheck-netlist scan-sim check-vt check-clock check-lef check-timing-model check-gds-dates check-handoff-sdc
own-checks: xcheck xcheck-netlist scan-sim check-vt check-clock check-lef check-timing-model check-gds-dates check-handoff-sdc

# Kit cell models for gate-level runs
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells have the same function, so their
# models are the RVT ones renamed, written at run time outside the repository.
KIT_CELL_SOURCES := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
    $(wildcard $(PLATFORM_DIR)/verilog/stdcell/empty.v)
GATE_MODELS := $(OWN_DIR)/cells/kit_cells.v

$(GATE_MODELS): $(KIT_CELL_SOURCES) scripts/own_checks.mk
	test -n '$(KIT_CELL_SOURCES)' || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	mkdir -p $(@D)
	for vt in R L SL; do sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_CELL_SOURCES); done > $@

# Four-state reset check, RTL and synthesized netlist
xcheck:
	mkdir -p $(OWN_DIR)/xcheck
	timeout 600 $(SIM_RTL) xcheck_tb $(CELL_MODELS) $(XCHECK_RTL_FILES) \
	    tb/xcheck_tb.sv +seed=1 > $(OWN_DIR)/xcheck/rtl.log 2>&1 || { tail -30 $(OWN_DIR)/xcheck/rtl.log; exit 1; }
	grep -q '^XCHECK PASS' $(OWN_DIR)/xcheck/rtl.log || { tail -30 $(OWN_DIR)/xcheck/rtl.log; exit 1; }
	grep -E '^xcheck:|^XCHECK' $(OWN_DIR)/xcheck/rtl.log

xcheck-netlist: $(XCHECK_NETLIST) $(GATE_MODELS)
	mkdir -p $(OWN_DIR)/xcheck
	timeout 1800 $(SIM_NETLIST) xcheck_tb $(SIM_DEFINE) GATE_LEVEL $(GATE_MODELS) $(SRAM_MODEL) $(XCHECK_NETLIST) \
	    tb/xcheck_tb.sv +seed=1 $(XCHECK_NETLIST_PLUSARGS) > $(OWN_DIR)/xcheck/netlist.log 2>&1 \
	    || { tail -30 $(OWN_DIR)/xcheck/netlist.log; exit 1; }
	grep -q '^XCHECK PASS' $(OWN_DIR)/xcheck/netlist.log || { tail -30 $(OWN_DIR)/xcheck/netlist.log; exit 1; }
	grep -E '^xcheck:|^XCHECK' $(OWN_DIR)/xcheck/netlist.log

# Scan shift through every chain of the stitched netlist
scan-sim: $(SCAN_NETLIST) $(GATE_MODELS)
	mkdir -p $(OWN_DIR)/scan
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_LENGTHS=$(OWN_DIR)/scan/lengths.f \
	    $(PNR) scripts/scan_lengths.tcl > $(OWN_DIR)/scan/lengths.log 2>&1 \
	    || { tail -20 $(OWN_DIR)/scan/lengths.log; exit 1; }
	timeout 1800 $(SIM_NETLIST) scan_tb $(GATE_MODELS) $(SRAM_MODEL) $(SCAN_NETLIST) tb/scan_tb.sv \
	    $(SIM_FILE_LIST) $(OWN_DIR)/scan/lengths.f > $(OWN_DIR)/scan/shift.log 2>&1 || { tail -30 $(OWN_DIR)/scan/shift.log; exit 1; }
	grep -q '^SCAN PASS' $(OWN_DIR)/scan/shift.log || { tail -30 $(OWN_DIR)/scan/shift.log; exit 1; }
	grep -E '^scan: chain|^SCAN' $(OWN_DIR)/scan/shift.log

# SLVT share of the standard cells
check-vt: $(VT_DEF)
	mkdir -p $(OWN_DIR)
	CHECK_DEF=$(VT_DEF) $(PNR) scripts/check_vt.tcl > $(OWN_DIR)/check_vt.log 2>&1 \
	    || { tail -20 $(OWN_DIR)/check_vt.log; exit 1; }
	grep -q '^check_vt: PASS' $(OWN_DIR)/check_vt.log || { tail -20 $(OWN_DIR)/check_vt.log; exit 1; }
	sed -n '/^vt /,$$p' $(OWN_DIR)/check_vt.log

# Clock tree: insertion delay, skew, port registers and the SRAM lead
check-clock: $(CLOCK_DEF)
	mkdir -p $(OWN_DIR)
	CHECK_DEF=$(CLOCK_DEF) CHECK_SPEF=$(CLOCK_SPEF) $(PNR) scripts/check_clock.tcl > $(OWN_DIR)/check_clock.log 2>&1 \
	    || { tail -30 $(OWN_DIR)/check_clock.log; exit 1; }
	grep -q '^check_clock: PASS' $(OWN_DIR)/check_clock.log || { tail -30 $(OWN_DIR)/check_clock.log; exit 1; }
	sed -n '/^Clock arrival/,$$p' $(OWN_DIR)/check_clock.log

# Library and structure dates of the GDS, which are written as zeros so that one layout gives one hash
check-gds-dates: $(FINAL_DIR)/final.gds
	python3 scripts/check_gds_dates.py $<

# Hand-off views against the final layout
# The committed views are checked by default. Point CHECK_VIEWS at another folder to check a copy.
CHECK_VIEWS ?= views
LEF_DEF ?= $(FINAL_DIR)/final.def

check-lef: $(LEF_DEF)
	python3 scripts/check_lef.py --def $(LEF_DEF) --lef $(CHECK_VIEWS)/$(TOP).lef --pins $(CHECK_VIEWS)/$(TOP)_pins.txt

# Timing models against flat timing of the final netlist and parasitics, one session a mode and corner
# The flat run drops the driving cell, uncertainty and port delays of the mode's SDC and times every port at zero
# delay against each clock, so that its figures are the model's own. The model keeps the SDC's hold false paths
# from ports, but not its maximum delays or its exceptions to ports (the writer warns of the latter), so the flat
# run drops those too.
MODEL_CHECK_DIR := $(OWN_DIR)/timing_model
# The SDCs' output load
MODEL_CHECK_LOAD_FF := 10
# Model and flat timing of the final layout differ by about 1 ps, from the model's table lookup and rounding.
# 2 ps is a quarter of the hold uncertainty, while an arc off by 10% is 10 ps or more at every output.
MODEL_TOLERANCE_PS := 2
corner_libs = $(LIBS_$(patsubst SS,SLOW,$(patsubst TT,TYPICAL,$(patsubst FF,FAST,$(1)))))
MODEL_FLAT := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(MODEL_CHECK_DIR)/flat_$(mode)_$(corner).txt))

$(MODEL_CHECK_DIR)/$(TOP)_%_check.sdc: $(SDC_DIR)/$(TOP)_%.sdc scripts/own_checks.mk
	mkdir -p $(@D)
	sed -e '/^ *set_driving_cell /d' -e '/^ *set_clock_uncertainty /d' -e '/^ *set_input_delay /d' \
	    -e '/^ *set_output_delay /d' -e '/^ *set_max_delay /d' -e '/^ *set_false_path .*-to /d' $< > $@
	! grep -q 'set_driving_cell\|set_clock_uncertainty\|set_input_delay\|set_output_delay\|set_max_delay' $@
	! grep -q 'set_false_path .*-to ' $@

define model_flat
CHECK_MODE=$(1) CHECK_CORNER=$* CHECK_SDC=$(MODEL_CHECK_DIR)/$(TOP)_$(1)_check.sdc CHECK_LIBS='$(call corner_libs,$*)' \
    CHECK_SPEF=$(HANDOFF_MODEL_SPEF) CHECK_OUT=$@.new CHECK_LOAD_FF=$(MODEL_CHECK_LOAD_FF) PNR_DIR=$(FINAL_DIR) \
    $(PNR) scripts/check_timing_model.tcl > $(MODEL_CHECK_DIR)/flat_$(1)_$*.log 2>&1 \
    || { tail -20 $(MODEL_CHECK_DIR)/flat_$(1)_$*.log; exit 1; }
mv $@.new $@
endef

$(MODEL_CHECK_DIR)/flat_func_%.txt: $(FINAL_DIR)/final.odb $(HANDOFF_MODEL_SPEF) $(MODEL_CHECK_DIR)/$(TOP)_func_check.sdc \
    scripts/check_timing_model.tcl
	$(call model_flat,func)

$(MODEL_CHECK_DIR)/flat_shift_%.txt: $(FINAL_DIR)/final.odb $(HANDOFF_MODEL_SPEF) $(MODEL_CHECK_DIR)/$(TOP)_shift_check.sdc \
    scripts/check_timing_model.tcl
	$(call model_flat,shift)

check-timing-model: $(MODEL_FLAT)
	python3 scripts/check_timing_model.py --tolerance-ps $(MODEL_TOLERANCE_PS) \
	    $(foreach flat,$(MODEL_FLAT),$(CHECK_VIEWS)/$(patsubst flat_%.txt,$(TOP)_%.lib,$(notdir $(flat))):$(flat))

# Timing models against the sign-off timer
# The open timer that sign-off runs times the final DEF on sign-off's own parasitics, with the flat run above, one
# session a mode and corner. SIGNOFF_OUT is the output folder of a sign-off run of the layout in FINAL_DIR, and its
# export of that layout must equal FINAL_DIR's final DEF but for the order within GROUPS, which the export changes.
SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)
SIGNOFF_TIMER := openroad -exit -no_splash -no_init -threads 1
MODEL_SIGNOFF_DIR := $(OWN_DIR)/timing_model_signoff
# The models come from the layout tool's extraction, which gives the block 4.9% more net capacitance than
# sign-off's, and its timer asks up to 14 ps more hold at a few queue-manager inputs. Release 1.0 then differed
# from sign-off by up to 16 ps either way at SS. The bound keeps later layouts to that and catches a gross error,
# such as an egress arc 10% slow at SS (about 50 ps). The 2 ps check above holds the model to its own timing.
MODEL_SIGNOFF_TOLERANCE_PS := 20
# Sign-off reads its own copies of some kit libraries, which it keeps under its folder by their full path. The kit's
# clock gates carry a condition on their clock arc that stops the clock in this timer once scan_en holds SE high.
signoff_libs = $(foreach lib,$(call corner_libs,$(1)),\
    $(if $(wildcard $(SIGNOFF_OUT)/liberty$(lib)),$(SIGNOFF_OUT)/liberty$(lib),$(lib)))
MODEL_SIGNOFF_FLAT := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(MODEL_SIGNOFF_DIR)/flat_$(mode)_$(corner).txt))

.PHONY: check-timing-model-signoff
$(MODEL_SIGNOFF_DIR)/layout.txt: $(FINAL_DIR)/final.def FORCE
	mkdir -p $(@D)
	test -s $(SIGNOFF_OUT)/layout/final.def || { echo "no layout export in $(SIGNOFF_OUT)"; exit 1; }
	cmp <(sed '/^GROUPS /,/^END GROUPS/d' $<) <(sed '/^GROUPS /,/^END GROUPS/d' $(SIGNOFF_OUT)/layout/final.def) \
	    || { echo "$(SIGNOFF_OUT) signed off another layout than $<"; exit 1; }
	echo "$$(realpath $(SIGNOFF_OUT)) signed off $$(realpath $<)" > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define model_signoff_flat
$(eval $(call content_stamp,$(MODEL_SIGNOFF_DIR)/flat_$(1)_$(2).txt,$(FINAL_DIR)/final.def \
    $(SIGNOFF_OUT)/parasitics/$(2).spef $(call signoff_libs,$(2)) $(MODEL_CHECK_DIR)/$(TOP)_$(1)_check.sdc \
    scripts/check_timing_model.tcl,$(MODEL_CHECK_LOAD_FF)))
$(MODEL_SIGNOFF_DIR)/flat_$(1)_$(2).txt: $(MODEL_SIGNOFF_DIR)/flat_$(1)_$(2).txt.inputs $(MODEL_SIGNOFF_DIR)/layout.txt
	CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(MODEL_CHECK_DIR)/$(TOP)_$(1)_check.sdc CHECK_DEF=$(FINAL_DIR)/final.def \
	    CHECK_LIBS='$(call signoff_libs,$(2))' CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/$(2).spef CHECK_OUT=$$@.new \
	    CHECK_LOAD_FF=$(MODEL_CHECK_LOAD_FF) $(SIGNOFF_TIMER) scripts/check_timing_model.tcl \
	    > $(MODEL_SIGNOFF_DIR)/flat_$(1)_$(2).log 2>&1 || { tail -20 $(MODEL_SIGNOFF_DIR)/flat_$(1)_$(2).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call model_signoff_flat,$(mode),$(corner)))))

check-timing-model-signoff: $(MODEL_SIGNOFF_FLAT)
	cat $(MODEL_SIGNOFF_DIR)/layout.txt
	python3 scripts/check_timing_model.py --tolerance-ps $(MODEL_SIGNOFF_TOLERANCE_PS) \
	    $(foreach flat,$(MODEL_SIGNOFF_FLAT),$(CHECK_VIEWS)/$(patsubst flat_%.txt,$(TOP)_%.lib,$(notdir $(flat))):$(flat))

# Hand-off SDCs against sign-off, one session a mode and corner on the hand-off netlist, SPEF and Liberty alone
# The sessions run in OpenSTA, the timer that sign-off runs. The layout tool's own delay calculation differs from it
# by more than the tolerance on long paths (run handoff_sdc). SDC_CHECK_DIR=flow/constraints checks the source SDCs
# instead, which must fail.
SIGNOFF_REPORT ?= $(BUILD)/signoff/$(TOP)/report.json
SDC_CHECK_DIR ?= $(HANDOFF_DIR)
SDC_CHECK_WORK = $(HANDOFF_WORK)/sdc_check_$(notdir $(SDC_CHECK_DIR))
SDC_CHECK_STA := sta -no_init -no_splash -exit -threads 1
SDC_CHECK_CORNERS := SS FF
SDC_CHECK_TOLERANCE_PS := 1
SDC_CHECK_LOGS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(SDC_CHECK_CORNERS),$(SDC_CHECK_WORK)/$(mode)_$(corner).log))

# Sequential views for OpenSTA
# The kit's clock gates make their clock arc conditional on (ENA) + (!ENA * SE). OpenSTA drops the arc wherever SE
# is held at 1, so in shift mode the registers behind every gate would lose their clock. The sessions read copies
# of the sequential views without that condition, which is all that differs.
SDC_CHECK_LIB_DIR := $(OWN_DIR)/liberty
sdc_check_libs = $(foreach lib,$(if $(filter SS,$(1)),$(LIBS_SLOW),$(if $(filter TT,$(1)),$(LIBS_TYPICAL),$(LIBS_FAST))),\
    $(if $(findstring _SEQ_,$(notdir $(lib))),$(SDC_CHECK_LIB_DIR)/$(notdir $(lib)),$(lib)))
SDC_CHECK_SEQ_LIBS := $(filter $(SDC_CHECK_LIB_DIR)/%,$(foreach corner,$(SDC_CHECK_CORNERS),$(call sdc_check_libs,$(corner))))

$(SDC_CHECK_LIB_DIR)/%.lib: $(KIT_LIB)/%.lib
	mkdir -p $(@D)
	sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@.new
	test $$(($$(wc -l < $<) - $$(wc -l < $@.new))) -gt 0 || { echo "no clock-gate condition in $<"; exit 1; }
	mv $@.new $@

define sdc_check_session
CHECK_LIBS="$(call sdc_check_libs,$*)" CHECK_SDC=$(SDC_CHECK_DIR)/$(TOP)_$(1).sdc CHECK_SETUP=$(@:.log=_setup.txt) \
    $(SDC_CHECK_STA) scripts/check_handoff_sdc.tcl > $@.new 2>&1 || true
mv $@.new $@
endef

$(SDC_CHECK_WORK)/func_%.log: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef $(SDC_CHECK_DIR)/$(TOP)_func.sdc \
    $(SDC_CHECK_SEQ_LIBS) scripts/check_handoff_sdc.tcl
	mkdir -p $(@D)
	$(call sdc_check_session,func)

$(SDC_CHECK_WORK)/shift_%.log: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef $(SDC_CHECK_DIR)/$(TOP)_shift.sdc \
    $(SDC_CHECK_SEQ_LIBS) scripts/check_handoff_sdc.tcl
	mkdir -p $(@D)
	$(call sdc_check_session,shift)

check-handoff-sdc: $(SDC_CHECK_LOGS)
	python3 scripts/check_handoff_sdc.py --report $(SIGNOFF_REPORT) --handoff $(HANDOFF_DIR) \
	    --tolerance-ps $(SDC_CHECK_TOLERANCE_PS) $(foreach mode,$(HANDOFF_MODES),--mode $(mode):$(SDC_CHECK_DIR)/$(TOP)_$(mode).sdc) \
	    $(foreach log,$(SDC_CHECK_LOGS),--log $(log))
