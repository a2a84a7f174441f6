# Views of the finished block for the chip that places it

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDCS := $(wildcard flow/constraints/*.sdc)
HANDOFF_MODEL_SDC := $(HANDOFF_WORK)/$(TOP)_func_model.sdc
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(TOP).gds $(TOP).lef $(TOP).v $(TOP).spef $(TOP)_pins.txt \
    $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib) bus_plan.rst $(notdir $(HANDOFF_SDCS)))

export HANDOFF_DIR

# Views, and the LEF's signal pins against the netlist's ports
.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	for view in $^; do \
	    test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	awk '/^ *PIN /{pin = $$2} /USE (POWER|GROUND)/{supply[pin] = 1} /^ *END /{if ($$2 == pin && !supply[pin]) print pin}' \
	    $(HANDOFF_DIR)/$(TOP).lef | sort > $(HANDOFF_WORK)/lef_pins.txt
	awk '/^module /{inside = 1} inside && /^ *(input|output|inout) /{ \
	        sub(/;/, ""); \
	        if ($$2 ~ /^\[/) { split(substr($$2, 2, length($$2) - 2), range, ":"); \
	            for (i = range[2]; i <= range[1]; i++) print $$3 "[" i "]" } \
	        else print $$2 } \
	    /^ *wire /{exit}' $(HANDOFF_DIR)/$(TOP).v | sort > $(HANDOFF_WORK)/netlist_ports.txt
	test -s $(HANDOFF_WORK)/netlist_ports.txt || { echo "handoff: no ports found in $(TOP).v"; exit 1; }
	diff $(HANDOFF_WORK)/lef_pins.txt $(HANDOFF_WORK)/netlist_ports.txt > $(HANDOFF_WORK)/pin_diff.txt \
	    || { echo "handoff: LEF pins (<) differ from netlist ports (>)"; head -20 $(HANDOFF_WORK)/pin_diff.txt; exit 1; }
	echo "handoff: $(words $^) views, $$(wc -l < $(HANDOFF_WORK)/netlist_ports.txt) LEF pins equal to the netlist's ports"

# Copies of the layout's, the constraints' and the plan's files
$(addprefix $(HANDOFF_DIR)/$(TOP).,gds v spef): $(HANDOFF_DIR)/$(TOP).%: $(PNR_DIR)/final.%
	mkdir -p $(HANDOFF_WORK)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/,$(notdir $(HANDOFF_SDCS))): $(HANDOFF_DIR)/%: flow/constraints/%
	mkdir -p $(HANDOFF_WORK)
	cp $< $@

$(HANDOFF_DIR)/bus_plan.rst: doc/bus_plan.rst
	mkdir -p $(HANDOFF_WORK)
	cp $< $@

# Abstract and pin order
$(HANDOFF_DIR)/$(TOP).lef: $(PNR_DIR)/final.odb flow/handoff_lef.tcl
	mkdir -p $(HANDOFF_WORK)
	$(PNR) flow/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }

$(HANDOFF_DIR)/$(TOP)_pins.txt: $(PNR_DIR)/final.odb flow/handoff_pins.tcl
	mkdir -p $(HANDOFF_WORK)
	$(PNR) flow/handoff_pins.tcl > $(HANDOFF_WORK)/pins.log 2>&1 || { tail -20 $(HANDOFF_WORK)/pins.log; exit 1; }
	tail -1 $(HANDOFF_WORK)/pins.log

# Timing models, one corner a session
# The driving cell would enter every arc of the model, so the model's SDC goes without it. With several corners
# loaded, every model would take the slow corner's clock-to-output.
$(HANDOFF_MODEL_SDC): $(SDC_FUNC)
	mkdir -p $(HANDOFF_WORK)
	sed '/^ *set_driving_cell /d' $< > $@
	! grep -q set_driving_cell $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef $(HANDOFF_MODEL_SDC) flow/handoff_lib.tcl
	HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_MODEL_SDC) $(PNR) flow/handoff_lib.tcl > $(HANDOFF_WORK)/lib_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/lib_$*.log; exit 1; }
	grep -q '^ *cell *( *"$(TOP)" *)' $@ || { echo "handoff: $@ has no cell $(TOP)"; exit 1; }
	grep -m1 'WARNING' $(HANDOFF_WORK)/lib_$*.log || true
