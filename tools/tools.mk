# Synthesis, layout, simulation and equivalence tools, and the rules that run them

SYNTH := gatesyn
PNR := laypnr -exit -no_splash -threads $(THREADS)
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS
SIM := poppy

# Simulator command lines for the project's own checks: RTL with the shipped depth, and netlists without delays
SIM_RTL = $(SIM) sim -G DEFER_DEPTH=$(DEFER_DEPTH) --top
SIM_NETLIST = $(SIM) sim -nospecify --top
# A bench whose top is a wrapper of the project's bench, which has no parameter of the design
SIM_WRAPPER = $(SIM) sim --top
SIM_DEFINE = -D
SIM_FILE_LIST = -f
EQUIV := eqcheck
# A satisfiability solver alone, on DIMACS input: exit 10 with a model printed, 20 with none
SAT := $(EQUIV) sat

# Versions, which enter the content stamps of what each tool makes
SYNTH_VERSION := $(shell $(SYNTH) --version)
EQUIV_VERSION := $(shell $(EQUIV) --version)

.PHONY: lint-rtl sim-rtl sim-must-fail

# Lint
# The kit cells and the SRAM are declared by their simulation models, which lint reads without judging.
CELL_MODELS := $(wildcard tb/models/*.v)

lint-rtl:
	$(SYNTH) lint --rules chip --top $(TOP) -G DEFER_DEPTH=$(DEFER_DEPTH) \
	    $(foreach model,$(CELL_MODELS),--ours $(model)) $(RTL_FILES)

# Synthesis
$(SYNTH_NETLIST): $(SYNTH_NETLIST).inputs
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/$(TOP).log 2>&1 || { tail -20 $(SYNTH_DIR)/$(TOP).log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/$(TOP).results.txt

# Simulation, one run for each plusargs entry of design.json, with the first clock's period last as sign-off has it
SIM_DIR ?= $(BUILD)/sim
sim-rtl:
	mkdir -p $(SIM_DIR)
	for plusargs in $(BENCH_RUNS); do \
	    name=$${plusargs//+/}; \
	    log=$(SIM_DIR)/$${name//[=,]/_}.log; \
	    $(SIM) sim --top $(BENCH_TOP) $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) $${plusargs//,/ } +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	    echo "$$(tail -1 $$log)  $${plusargs//,/ }"; \
	done

# One bench run that must fail with the bench's own verdict, not a crash or a time-out
SIM_MUST_FAIL_LOG ?= $(SIM_DIR)/must_fail.log
sim-must-fail:
	mkdir -p $(dir $(SIM_MUST_FAIL_LOG))
	if $(SIM) sim --top $(BENCH_TOP) $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) $(SIM_MUST_FAIL_RUN) \
	    +period_ns=$(BENCH_PERIOD) > $(SIM_MUST_FAIL_LOG) 2>&1; then \
	    echo "sim-must-fail: $(SIM_MUST_FAIL_RUN) passed, a failure was expected"; exit 1; fi
	tail -1 $(SIM_MUST_FAIL_LOG) | grep -q '^BENCH FAIL' || { tail -20 $(SIM_MUST_FAIL_LOG); exit 1; }
	grep -q 'watchdog' $(SIM_MUST_FAIL_LOG) && { echo "sim-must-fail: the run timed out"; exit 1; } || true
	grep -q '$(SIM_MUST_FAIL_SAYS)' $(SIM_MUST_FAIL_LOG) || { echo "sim-must-fail: no '$(SIM_MUST_FAIL_SAYS)' in the log"; exit 1; }
	grep '$(SIM_MUST_FAIL_SAYS)' $(SIM_MUST_FAIL_LOG) | head -5
	echo "sim-must-fail: $(SIM_MUST_FAIL_RUN) failed as expected"

# Equivalence of a netlist with the RTL
# The checker refuses inputs in its own folder and paths through a link, so it runs in the real folder with its
# inputs one level below. Scan is compared in functional mode, with scan_en held low and scan_out taken off both
# sides.
EQUIV_DIR = $(BUILD)/equiv/$(basename $(notdir $(EQUIV_NETLIST)))

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/pass.inputs
	rm -rf $(EQUIV_DIR)/in && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) -G DEFER_DEPTH=$(DEFER_DEPTH) --remove-port scan_out \
	    $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --findings $(EQUIV_DIR)/in/ref.findings \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/drop_output.py scan_out < $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(LIBS_SLOW)))|' \
	    -e 's|@THREADS@|$(THREADS)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1 \
	    || { tail -30 equiv.log; exit 1; }
	tail -3 $(EQUIV_DIR)/equiv.log
	touch $@
