# Formal proof of release 1.3's lane gate for the square derivative: its bank tile against release 1.2's

TILE_GATE_PROOF_DIR := $(SQ_DIR)/tile_gate_proof
TILE_GATE_PROOF_SCRIPT := scripts/tile_gate_proof.sby
TILE_GATE_PROOF_FILES := tb/unit/pbuf_tile_gate_miter.sv tb/unit/pbuf_sram_cut.sv tb/models/ICGx1_ASAP7_75t_R.v
TILE_GATE_PROOF_TIMEOUT := 1500
TILE_GATE_PROOF_SBY ?= sby

# GROUP only sets the bank numbers that the request decode compares, the same in both tiles, so the miter's
# induction for group 0 stands for all four. sq-check-tile-gate-proof-all repeats it for every group.
TILE_GATE_PROOF_TASKS ?= held_zero_0 held_zero_1 held_zero_2 held_zero_3 match_0
TILE_GATE_PROOF_FAULT_TASKS := held_zero_0 bounded

# The RTL's own concurrent assertions are simulation checks that the formal reader can't take, so they are removed
# from the copies. The lane's held-zero assertion is proven in the miter file in its place.
tile_gate_proof_strip = perl -0pe 's/^[ \t]*\w+:\s*assert property\b[^;]*;[ \t]*\n//mg'

# Release 1.2's tile with its modules renamed, the SRAM left out for the cut
TILE_GATE_PROOF_REFERENCE := $(TILE_GATE_PROOF_DIR)/reference/pbuf_tile_release_1_2.sv

$(TILE_GATE_PROOF_REFERENCE): $(ECO1_SOURCE)/applied scripts/tile_gate_proof.mk
	mkdir -p $(@D)
	sed -E 's/\b(pbuf_icg|pbuf_sram|pbuf_bank|pbuf_tile)\b/\1_release_1_2/g' \
	    $(foreach module,pbuf_icg pbuf_bank pbuf_tile,$(ECO1_SOURCE)/rtl/$(module).sv) | $(tile_gate_proof_strip) > $@.new
	test $$(grep -c '^module pbuf_[a-z]*_release_1_2' $@.new) = 3 || { echo "$@: not three renamed modules"; exit 1; }
	! grep -n 'assert property' $@.new
	mv $@.new $@

# Release 1.2's sources with the first draft of the power patch
TILE_GATE_PROOF_FAULT_SOURCE := $(TILE_GATE_PROOF_DIR)/fault_source

$(TILE_GATE_PROOF_FAULT_SOURCE)/applied: $(ECO1_SOURCE)/applied $(TILE_GATE_FAULT_PATCH)
	rm -rf $(TILE_GATE_PROOF_FAULT_SOURCE)
	mkdir -p $(TILE_GATE_PROOF_FAULT_SOURCE)
	cp -r $(ECO1_SOURCE)/rtl $(TILE_GATE_PROOF_FAULT_SOURCE)/rtl
	patch -d $(TILE_GATE_PROOF_FAULT_SOURCE) -p1 --no-backup-if-mismatch < $(TILE_GATE_FAULT_PATCH)
	touch $@

# $(call tile_gate_proof_run,TILE_RTL_DIR,RUN_DIR,TASKS) stages one tile beside release 1.2's and runs the tasks
# One run per task, because a failing task cancels the others of a shared run.
define tile_gate_proof_run
rm -rf $(2)
mkdir -p $(2)/src
for module in pbuf_icg pbuf_bank pbuf_tile; do \
    $(tile_gate_proof_strip) $(1)/$$module.sv > $(2)/src/$$module.sv || exit 1; \
done
! grep -n 'assert property' $(2)/src/*.sv
cp $(TILE_GATE_PROOF_REFERENCE) $(TILE_GATE_PROOF_FILES) $(2)/src/
sed 's/@DEFER_DEPTH@/$(DEFER_DEPTH)/g' $(TILE_GATE_PROOF_SCRIPT) > $(2)/tile_gate_proof.sby
cd $(2) && for task in $(3); do \
    status=0; \
    timeout $(TILE_GATE_PROOF_TIMEOUT) $(TILE_GATE_PROOF_SBY) -f tile_gate_proof.sby $$task > $$task.log 2>&1 || status=$$?; \
    test $$status != 124 || { echo "tile gate proof: $$task timed out after $(TILE_GATE_PROOF_TIMEOUT) s"; exit 1; }; \
    test -s tile_gate_proof_$$task/status || { tail -30 $$task.log; echo "tile gate proof: $$task gave no status"; exit 1; }; \
    echo "tile gate proof: $$task $$(cut -d' ' -f1 tile_gate_proof_$$task/status), $$(cut -d' ' -f3 tile_gate_proof_$$task/status) s"; \
    grep -E '\] summary: +(failed assertion|counterexample trace)' $$task.log || true; \
done
endef

# The first word of a task's status: PASS, FAIL, UNKNOWN, TIMEOUT or ERROR
tile_gate_proof_status = $$(cut -d' ' -f1 $(1)/tile_gate_proof_$(2)/status)

.PHONY: sq-check-tile-gate-proof sq-check-tile-gate-proof-must-fail

sq-check-tile-gate-proof: $(SQ_SOURCE)/applied $(TILE_GATE_PROOF_REFERENCE) $(TILE_GATE_PROOF_SCRIPT) $(TILE_GATE_PROOF_FILES)
	$(call tile_gate_proof_run,$(SQ_SOURCE)/rtl,$(TILE_GATE_PROOF_DIR)/candidate,$(TILE_GATE_PROOF_TASKS))
	for task in $(TILE_GATE_PROOF_TASKS); do \
	    test "$(call tile_gate_proof_status,$(TILE_GATE_PROOF_DIR)/candidate,$$task)" = PASS \
	        || { echo "tile gate proof: $$task is not proven"; exit 1; }; \
	done
	echo "sq-check-tile-gate-proof: the gated tile matches release 1.2's tile"

# Every group in a folder of its own, the held-zero step and then the miter of both tiles
TILE_GATE_PROOF_GROUPS := 0 1 2 3
TILE_GATE_PROOF_GROUP_TARGETS := $(foreach group,$(TILE_GATE_PROOF_GROUPS),sq-check-tile-gate-proof-group-$(group))

.PHONY: sq-check-tile-gate-proof-all $(TILE_GATE_PROOF_GROUP_TARGETS)

$(TILE_GATE_PROOF_GROUP_TARGETS): sq-check-tile-gate-proof-group-%: $(SQ_SOURCE)/applied $(TILE_GATE_PROOF_REFERENCE) \
        $(TILE_GATE_PROOF_SCRIPT) $(TILE_GATE_PROOF_FILES)
	$(call tile_gate_proof_run,$(SQ_SOURCE)/rtl,$(TILE_GATE_PROOF_DIR)/group_$*,held_zero_$* match_$*)
	for task in held_zero_$* match_$*; do \
	    test "$(call tile_gate_proof_status,$(TILE_GATE_PROOF_DIR)/group_$*,$$task)" = PASS \
	        || { echo "tile gate proof: $$task is not proven"; exit 1; }; \
	done
	echo "$@: group $*'s gated tile matches release 1.2's tile"

sq-check-tile-gate-proof-all: $(TILE_GATE_PROOF_GROUP_TARGETS)
	echo "sq-check-tile-gate-proof-all: every group's gated tile matches release 1.2's tile"

# The first draft must break the held-zero induction and give a port counterexample in the bounded run
sq-check-tile-gate-proof-must-fail: $(TILE_GATE_PROOF_FAULT_SOURCE)/applied $(TILE_GATE_PROOF_REFERENCE) \
        $(TILE_GATE_PROOF_SCRIPT) $(TILE_GATE_PROOF_FILES)
	$(call tile_gate_proof_run,$(TILE_GATE_PROOF_FAULT_SOURCE)/rtl,$(TILE_GATE_PROOF_DIR)/fault,$(TILE_GATE_PROOF_FAULT_TASKS))
	cd $(TILE_GATE_PROOF_DIR)/fault && for task in $(TILE_GATE_PROOF_FAULT_TASKS); do \
	    test "$(call tile_gate_proof_status,.,$$task)" = FAIL && test -s tile_gate_proof_$$task/engine_0/trace.vcd \
	        || { echo "tile gate proof: $$task did not fail with a counterexample on the first draft"; exit 1; }; \
	done
	grep -q 'failed assertion pbuf_tile_gate_miter.same_lane_data' $(TILE_GATE_PROOF_DIR)/fault/tile_gate_proof_bounded/logfile.txt \
	    || { echo "tile gate proof: the bounded counterexample does not reach lane_data"; exit 1; }
	echo "sq-check-tile-gate-proof-must-fail: the first draft failed as expected"
