# Release 1.3's lane gate: its bank tile against release 1.2's, with random traffic and resets from any state

TILE_GATE_DIR := $(LP_DIR)/tile_gate
TILE_GATE_BENCH := tb/unit/pbuf_tile_gate_tb.sv
TILE_GATE_SEED ?= 1
TILE_GATE_CYCLES ?= 300000
TILE_GATE_TIMEOUT := 600
TILE_GATE_FAULT_PATCH := tests/cases/lane_gate_first_draft.patch
tile_gate_files = $(foreach module,pbuf_icg pbuf_sram pbuf_bank pbuf_tile,$(1)/$(module).sv)

# Release 1.2's tile, with its modules renamed so that both tiles elaborate side by side
TILE_GATE_REFERENCE := $(TILE_GATE_DIR)/reference/pbuf_tile_release_1_2.sv

$(TILE_GATE_REFERENCE): $(ECO1_SOURCE)/applied scripts/tile_gate.mk
	mkdir -p $(@D)
	sed -E 's/\b(pbuf_icg|pbuf_sram|pbuf_bank|pbuf_tile)\b/\1_release_1_2/g' \
	    $(call tile_gate_files,$(ECO1_SOURCE)/rtl) > $@.new
	test $$(grep -c '^module pbuf_[a-z]*_release_1_2' $@.new) = 4 || { echo "$@: not four renamed modules"; exit 1; }
	mv $@.new $@

# Release 1.2's sources with the first draft of the power patch
TILE_GATE_FAULT_SOURCE := $(TILE_GATE_DIR)/fault/src

$(TILE_GATE_FAULT_SOURCE)/applied: $(ECO1_SOURCE)/applied $(TILE_GATE_FAULT_PATCH)
	rm -rf $(TILE_GATE_FAULT_SOURCE)
	mkdir -p $(TILE_GATE_FAULT_SOURCE)
	cp -r $(ECO1_SOURCE)/rtl $(TILE_GATE_FAULT_SOURCE)/rtl
	patch -d $(TILE_GATE_FAULT_SOURCE) -p1 --no-backup-if-mismatch < $(TILE_GATE_FAULT_PATCH)
	touch $@

# $(call tile_gate_run,TILE_SOURCES,LOG) runs the bench and leaves the simulator's exit status in the shell's status
define tile_gate_run
mkdir -p $(dir $(2))
status=0; \
timeout $(TILE_GATE_TIMEOUT) $(SIM_RTL) pbuf_tile_gate_tb $(CELL_MODELS) $(TILE_GATE_REFERENCE) $(1) $(TILE_GATE_BENCH) \
    +seed=$(TILE_GATE_SEED) +cycles=$(TILE_GATE_CYCLES) > $(2) 2>&1 || status=$$?; \
test $$status != 124 || { echo "tile gate: the run timed out after $(TILE_GATE_TIMEOUT) s"; exit 1; }; \
test $$(grep -c '^TILE GATE \(PASS\|FAIL\)' $(2)) = 1 || { tail -30 $(2); echo "tile gate: no verdict in $(2)"; exit 1; }; \
grep -E '^tile gate:|TILE GATE' $(2)
endef

.PHONY: check-tile-gate check-tile-gate-must-fail

check-tile-gate: $(LP_SOURCE)/applied $(TILE_GATE_REFERENCE)
	$(call tile_gate_run,$(call tile_gate_files,$(LP_SOURCE)/rtl),$(TILE_GATE_DIR)/candidate/run.log); \
	test $$status = 0 || { tail -30 $(TILE_GATE_DIR)/candidate/run.log; exit 1; }; \
	grep -q '^TILE GATE PASS' $(TILE_GATE_DIR)/candidate/run.log || exit 1

check-tile-gate-must-fail: $(TILE_GATE_FAULT_SOURCE)/applied $(TILE_GATE_REFERENCE)
	$(call tile_gate_run,$(call tile_gate_files,$(TILE_GATE_FAULT_SOURCE)/rtl),$(TILE_GATE_DIR)/fault/run.log); \
	grep -q '^TILE GATE FAIL' $(TILE_GATE_DIR)/fault/run.log || { echo "tile gate: the first draft passed"; exit 1; }; \
	echo "check-tile-gate-must-fail: the first draft failed as expected"
