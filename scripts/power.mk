# Power of a layout stage with the workload's activity, by group and by unit

include tools/power_sim.mk

POWER_STAGE ?= final
POWER_DIR ?= $(BUILD)/power/$(POWER_STAGE)
POWER_ODB ?= $(PNR_DIR)/$(POWER_STAGE).odb
POWER_NETLIST ?= $(PNR_DIR)/$(POWER_STAGE).v
POWER_SPEF ?= $(wildcard $(PNR_DIR)/$(POWER_STAGE).spef)
# Release 1.1's bench at the 1.25 GHz grade
POWER_BENCH ?= $(G25_BENCH_FILES)
POWER_RUN ?= +test=workload +seed=1
POWER_PERIOD_NS ?= $(G25_PERIOD)
# Sign-off's limits give the SRAM's own power at the grade's clock, which sign-off adds to the report.
POWER_LIMITS ?= $(G25_CONFIG:.toml=.limits.toml)
POWER_MIN_ANNOTATED ?= 0.95
POWER_REFERENCE ?=

# The bench sits inside a wrapper module that notes when the workload's measured window opens and ends the run
# when it closes, with the count of errors so far. A first run stops at the opening to learn its time.
POWER_WINDOW_TOP := power_window
POWER_SCOPE := $(POWER_WINDOW_TOP)/pbuf_tb/dut
define POWER_WINDOW_SOURCE
`timescale 1ns/1ps
module $(POWER_WINDOW_TOP);
  pbuf_tb pbuf_tb ();

  longint from_ps;
  longint open_ps = -1;
  initial if (!$$value$$plusargs("power_from_ps=%d", from_ps)) from_ps = -1;

  always @(posedge pbuf_tb.window_open) begin
    open_ps = longint'($$realtime * 1000.0 + 0.5);
    $$display("POWER WINDOW open %0d ps", open_ps);
    if (from_ps < 0) $$finish;
    if (from_ps != open_ps) begin
      $$display("POWER WINDOW FAIL: the activity starts at %0d ps", from_ps);
      $$finish;
    end
  end

  always @(negedge pbuf_tb.window_open) if (open_ps >= 0) begin
    $$display("POWER WINDOW close %0d ps, %0d errors", longint'($$realtime * 1000.0 + 0.5), pbuf_tb.error_count);
    $$finish;
  end
endmodule
endef

power_sim = timeout 1800 $(SIM_NETLIST) $(POWER_WINDOW_TOP) $(SIM_THREADS) $(GATE_MODELS) $(SRAM_MODEL) $(POWER_NETLIST) \
    $(POWER_BENCH) $(POWER_DIR)/power_window.sv $(POWER_RUN) +period_ns=$(POWER_PERIOD_NS)

.PHONY: power-estimate power-estimate-must-fail

$(POWER_DIR)/power_window.sv: export POWER_WINDOW_SOURCE := $(POWER_WINDOW_SOURCE)
$(POWER_DIR)/power_window.sv: scripts/power.mk
	mkdir -p $(@D)
	printf '%s\n' "$$POWER_WINDOW_SOURCE" > $@

# Opening of the window
$(POWER_DIR)/window.txt: $(POWER_NETLIST) $(POWER_BENCH) $(GATE_MODELS) $(POWER_DIR)/power_window.sv
	$(power_sim) > $(POWER_DIR)/window.log 2>&1 || { tail -30 $(POWER_DIR)/window.log; exit 1; }
	sed -n 's/^POWER WINDOW open \([0-9]*\) ps$$/\1/p' $(POWER_DIR)/window.log > $@.new
	test "$$(wc -l < $@.new)" = 1 || { tail -30 $(POWER_DIR)/window.log; echo "no window opened"; exit 1; }
	mv $@.new $@

# Activity over the window
$(POWER_DIR)/activity.saif: $(POWER_DIR)/window.txt
	$(power_sim) +power_from_ps=$$(cat $<) $(call sim_activity,$@.new,$(subst /,.,$(POWER_SCOPE)),$$(cat $<)) \
	    > $(POWER_DIR)/activity.log 2>&1 || { tail -30 $(POWER_DIR)/activity.log; exit 1; }
	grep -q '^POWER WINDOW close [0-9]* ps, 0 errors$$' $(POWER_DIR)/activity.log \
	    || { tail -30 $(POWER_DIR)/activity.log; echo "the window did not close without errors"; exit 1; }
	grep '^FIGURE\|^POWER' $(POWER_DIR)/activity.log
	mv $@.new $@

# Power cell by cell
$(POWER_DIR)/cells.tsv: $(POWER_DIR)/activity.saif $(POWER_ODB) $(POWER_SPEF) $(SDC_FUNC) scripts/power_report.tcl
	POWER_STAGE=$(POWER_STAGE) POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$< POWER_SCOPE=$(POWER_SCOPE) \
	    POWER_OUT=$@ SDC_FUNC=$(SDC_FUNC) $(PNR) scripts/power_report.tcl > $(POWER_DIR)/power.log 2>&1 \
	    || { tail -30 $(POWER_DIR)/power.log; exit 1; }
	grep '^power_report:' $(POWER_DIR)/power.log

power_groups = python3 scripts/power_groups.py --limits $(POWER_LIMITS) --macro-cell $(SRAM_MASTER) --min-annotated $(POWER_MIN_ANNOTATED) \
    --clock clk=$$(python3 -c 'print(2 / ($(POWER_PERIOD_NS) * 1e-9))')

power-estimate: $(POWER_DIR)/cells.tsv
	$(power_groups) $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE)) $< > $(POWER_DIR)/summary.txt 2>&1 \
	    || { cat $(POWER_DIR)/summary.txt; exit 1; }
	cat $(POWER_DIR)/summary.txt

# The summary on a small table that passes, then on copies that must each fail: one with too few pins annotated,
# one with a line cut short, one with a clock at the wrong rate, and a missing table
POWER_FAULT_DIR = $(POWER_DIR)/fault
power-estimate-must-fail:
	rm -rf $(POWER_FAULT_DIR)
	mkdir -p $(POWER_FAULT_DIR)
	{ printf '# stage place\n# pins 100\n# annotated 96\n# window_ns 12800.000\n# clock clk %s\n' \
	      $$(python3 -c 'print(2 / ($(POWER_PERIOD_NS) * 1e-9))'); \
	  printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tgroup\tunit\n'; \
	  printf 'u_tile_0.macro\t$(SRAM_MASTER)\t3e-3\t1e-5\t1e-4\t3.11e-3\tsram\tu_tile_0\n'; \
	  printf 'u_tile_0.register\tDFFHQNx1_ASAP7_75t_L\t1e-6\t2e-7\t3e-8\t1.23e-6\tregisters\tu_tile_0\n'; \
	  printf 'clkbuf_0_clk\tBUFx16f_ASAP7_75t_L\t3e-7\t1e-7\t5e-8\t4.5e-7\tclock\ttop\n'; } > $(POWER_FAULT_DIR)/good.tsv
	$(power_groups) $(POWER_FAULT_DIR)/good.tsv > $(POWER_FAULT_DIR)/good.log 2>&1 || { cat $(POWER_FAULT_DIR)/good.log; exit 1; }
	sed 's/^# annotated 96$$/# annotated 94/' $(POWER_FAULT_DIR)/good.tsv > $(POWER_FAULT_DIR)/annotation.tsv
	sed '$$s/\t[^\t]*$$//' $(POWER_FAULT_DIR)/good.tsv > $(POWER_FAULT_DIR)/short_line.tsv
	sed 's/^\(# clock clk\) .*/\1 1.25e9/' $(POWER_FAULT_DIR)/good.tsv > $(POWER_FAULT_DIR)/clock.tsv
	for fault in annotation short_line clock missing; do \
	    status=0; $(power_groups) $(POWER_FAULT_DIR)/$$fault.tsv > $(POWER_FAULT_DIR)/$$fault.log 2>&1 || status=$$?; \
	    test $$status = 1 || { cat $(POWER_FAULT_DIR)/$$fault.log; echo "$$fault: exit status $$status, not 1"; exit 1; }; \
	    echo "$$fault: $$(grep '^power_groups:' $(POWER_FAULT_DIR)/$$fault.log)"; \
	done
	echo "power-estimate-must-fail: every faulty table failed"
