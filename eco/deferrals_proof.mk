# Formal proof of release 1.6's deferral counter on the patched status unit, and a wrapping copy that must fail

DEFERRALS_PROOF_DIR := $(BUILD)/eco2/deferrals_proof
DEFERRALS_PROOF_SCRIPT := eco/deferrals_proof.sby
DEFERRALS_PROOF_CHECKS := eco/deferrals_proof_checks.svh
DEFERRALS_PROOF_CELLS := tb/models/DFFHQNx1_ASAP7_75t_R.v
DEFERRALS_PROOF_TIMEOUT := 900
DEFERRALS_PROOF_SBY ?= sby
DEFERRALS_PROOF_SOURCE ?= $(ECO2_SOURCE)/rtl
DEFERRALS_PROOF_TASKS := prove bounded

# The status unit's concurrent assertions are simulation checks that the formal reader can't take, so they are
# removed, and the proof's checks go in before endmodule, where they see the counter's registers.
deferrals_proof_strip = perl -0pe 's/^[ \t]*\w+:\s*assert property\b[^;]*;[ \t]*\n//mg'
deferrals_proof_insert = perl -0pe 'BEGIN { local $$/; open(my $$f, "<", "$(DEFERRALS_PROOF_CHECKS)") or die; \
    $$checks = <$$f>; } s/\nendmodule\s*\z/\n$$checks\nendmodule\n/ or die "no endmodule\n"'

# A wrapping counter: at the top it loads the incremented value instead of holding all ones
deferrals_proof_wrap = perl -0pe 's/deferrals <= 32.hFFFF_FFFF;/deferrals <= {deferrals_high_next, deferrals_low[2:0]};/ or die "no saturation to break\n"'

# $(call deferrals_proof_run,STATUS_FILTER,RUN_DIR) stages the status unit and runs each task in turn
# One run per task, because a failing task cancels the others of a shared run.
define deferrals_proof_run
rm -rf $(2)
mkdir -p $(2)/src
cp $(DEFERRALS_PROOF_SOURCE)/pbuf_sync.sv $(DEFERRALS_PROOF_CELLS) $(2)/src/
$(1) $(DEFERRALS_PROOF_SOURCE)/pbuf_status.sv | $(deferrals_proof_strip) | $(deferrals_proof_insert) > $(2)/src/pbuf_status.sv
! grep -n 'assert property' $(2)/src/pbuf_status.sv
cp $(DEFERRALS_PROOF_SCRIPT) $(2)/deferrals_proof.sby
cd $(2) && for task in $(DEFERRALS_PROOF_TASKS); do \
    status=0; \
    timeout $(DEFERRALS_PROOF_TIMEOUT) $(DEFERRALS_PROOF_SBY) -f deferrals_proof.sby $$task > $$task.log 2>&1 || status=$$?; \
    test $$status != 124 || { echo "deferrals proof: $$task timed out after $(DEFERRALS_PROOF_TIMEOUT) s"; exit 1; }; \
    test -s deferrals_proof_$$task/status || { tail -30 $$task.log; echo "deferrals proof: $$task gave no status"; exit 1; }; \
    echo "deferrals proof: $$task $$(cut -d' ' -f1 deferrals_proof_$$task/status), $$(cut -d' ' -f3 deferrals_proof_$$task/status) s"; \
    grep -E '\] summary: +(failed assertion|counterexample trace)' $$task.log || true; \
done
endef

deferrals_proof_status = $$(cut -d' ' -f1 $(1)/deferrals_proof_$(2)/status)

.PHONY: eco2-check-deferrals-proof eco2-check-deferrals-proof-must-fail

eco2-check-deferrals-proof: $(ECO2_SOURCE)/applied $(DEFERRALS_PROOF_SCRIPT) $(DEFERRALS_PROOF_CHECKS) $(DEFERRALS_PROOF_CELLS)
	$(call deferrals_proof_run,cat,$(DEFERRALS_PROOF_DIR)/patched)
	for task in $(DEFERRALS_PROOF_TASKS); do \
	    test "$(call deferrals_proof_status,$(DEFERRALS_PROOF_DIR)/patched,$$task)" = PASS \
	        || { echo "deferrals proof: $$task is not proven"; exit 1; }; \
	done
	echo "eco2-check-deferrals-proof: the live deferral counter adds its registered sum and saturates"

eco2-check-deferrals-proof-must-fail: $(ECO2_SOURCE)/applied $(DEFERRALS_PROOF_SCRIPT) $(DEFERRALS_PROOF_CHECKS) $(DEFERRALS_PROOF_CELLS)
	$(call deferrals_proof_run,$(deferrals_proof_wrap),$(DEFERRALS_PROOF_DIR)/wrapping)
	cd $(DEFERRALS_PROOF_DIR)/wrapping && for task in $(DEFERRALS_PROOF_TASKS); do \
	    test "$(call deferrals_proof_status,.,$$task)" = FAIL && test -s deferrals_proof_$$task/engine_0/trace.vcd \
	        || { echo "deferrals proof: $$task did not fail with a counterexample on the wrapping counter"; exit 1; }; \
	done
	grep -q 'failed assertion pbuf_status.saturates' $(DEFERRALS_PROOF_DIR)/wrapping/deferrals_proof_bounded/logfile.txt \
	    || { echo "deferrals proof: the bounded counterexample is not at the saturation"; exit 1; }
	echo "eco2-check-deferrals-proof-must-fail: the wrapping counter failed as expected"
