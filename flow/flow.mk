# Layout stages, each from the previous stage's database

# A level's settings enter with every settings file they read in turn.
PNR_STAGE_FILES := $(call unique,flow/kit.tcl flow/settings.tcl flow/vt.tcl $(PNR_HOOKS) $(call tcl_sources,$(FLOW_SETTINGS)) \
    $(POWER_TEST_VCD))

# A level whose floorplan differs lays out some stages by scripts of its own, named by PNR_SCRIPT_<stage>.
pnr_script = $(or $(PNR_SCRIPT_$(1)),flow/$(1).tcl)

# $(call pnr_stage,STAGE,INPUTS) runs the stage's script once its inputs change, into $(PNR_DIR)/STAGE.odb, .def
# and .v.
define pnr_stage
$(eval $(call content_stamp,$(PNR_DIR)/$(1).odb,$(call unique,$(2) $(PNR_STAGE_FILES) \
    $(call tcl_sources,$(call pnr_script,$(1)))),THREADS=$(THREADS)))
$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).odb.inputs
	mkdir -p $(PNR_DIR)/reports
	$(PNR) $(call pnr_script,$(1)) > $(PNR_DIR)/$(1).log 2>&1 || { tail -20 $(PNR_DIR)/$(1).log; exit 1; }

.PHONY: $(1)
$(1): $(PNR_DIR)/$(1).odb
endef

# A speed grade names release 1.0's abstract, whose pins its floorplan takes
PIN_REFERENCE ?=
$(eval $(call pnr_stage,floorplan,$(SYNTH_NETLIST) $(SDC_FUNC) flow/pins_from_lef.tcl flow/reset_gates.tcl $(PIN_REFERENCE)))
$(eval $(call pnr_stage,pdn,$(PNR_DIR)/floorplan.odb))
$(eval $(call pnr_stage,scan,$(PNR_DIR)/pdn.odb))
$(eval $(call pnr_stage,place,$(PNR_DIR)/scan.odb $(SDC_FUNC) flow/scan_stitch.tcl))
$(eval $(call pnr_stage,cts,$(PNR_DIR)/place.odb $(SDC_FUNC) $(SDC_SHIFT) flow/scenes.tcl flow/hold.tcl flow/tile_clocks.tcl \
    flow/sram_leads.tcl flow/port_clocks.tcl flow/scan_stitch.tcl))
$(eval $(call pnr_stage,route,$(PNR_DIR)/cts.odb $(SDC_FUNC) $(SDC_SHIFT) flow/scenes.tcl flow/hold.tcl))
$(eval $(call pnr_stage,eco,$(PNR_DIR)/route.odb $(SDC_FUNC) $(SDC_SHIFT) flow/scenes.tcl flow/hold.tcl \
    flow/sram_leads.tcl flow/tile_clocks.tcl))

# Fill, final views, parasitics and the GDS, from the routed database after its ECO
$(eval $(call content_stamp,$(PNR_DIR)/final.odb,$(call unique,$(PNR_DIR)/eco.odb $(SDC_FUNC) $(SDC_SHIFT) $(PNR_STAGE_FILES) \
    flow/scenes.tcl $(call tcl_sources,flow/finish.tcl) flow/gds_merge.py),THREADS=$(THREADS)))
$(PNR_DIR)/final.odb: $(PNR_DIR)/final.odb.inputs
	mkdir -p $(PNR_DIR)/reports
	$(PNR) flow/finish.tcl > $(PNR_DIR)/finish.log 2>&1 || { tail -20 $(PNR_DIR)/finish.log; exit 1; }

$(PNR_DIR)/final.gds $(PNR_DIR)/final.spef: $(PNR_DIR)/final.odb ;

.PHONY: final
final: $(PNR_DIR)/final.odb

# Layout checks on the placed design, by the floorplan's own check scripts
CHECK_FLOORPLAN_TCL ?= scripts/check_floorplan.tcl
CHECK_BUS_PLAN_TCL ?= scripts/check_bus_plan.tcl
.PHONY: check-layout
check-layout: $(PNR_DIR)/place.odb
	for stage in floorplan place; do \
	    CHECK_STAGE=$$stage $(PNR) $(CHECK_FLOORPLAN_TCL) > $(PNR_DIR)/check_floorplan_$$stage.log 2>&1 \
	        || { tail -30 $(PNR_DIR)/check_floorplan_$$stage.log; exit 1; }; \
	    tail -1 $(PNR_DIR)/check_floorplan_$$stage.log; \
	done
	$(PNR) $(CHECK_BUS_PLAN_TCL) > $(PNR_DIR)/check_bus_plan.log 2>&1 \
	    || { tail -30 $(PNR_DIR)/check_bus_plan.log; exit 1; }
	tail -3 $(PNR_DIR)/check_bus_plan.log

# The bus plan's check on a copy of the placed design whose global route takes one of tile 0's egress lane nets
# across the keep-out column on M6, 10 um above the column's south edge. The net is the first two-pin net from a
# tile 0 gate to a tile 1 lane gate. The check must end on a FAIL that names the net; a crash or an unread input
# does not count.
BUS_PLAN_FAULT_DIR = $(PNR_DIR)/bus_plan_fault
.PHONY: check-bus-plan-must-fail
check-bus-plan-must-fail: $(PNR_DIR)/place.odb
	rm -rf $(BUS_PLAN_FAULT_DIR)
	mkdir -p $(BUS_PLAN_FAULT_DIR)/reports
	cp $(PNR_DIR)/place.def $(BUS_PLAN_FAULT_DIR)/place.def
	grep -m1 -E '^ *- _[0-9]+_ \( u_tile_1\._[0-9]+_ [A-D][0-9]? \) \( u_tile_0\._[0-9]+_ Y \) \+ USE SIGNAL ;$$' \
	    $(PNR_DIR)/place.def | awk '{ print $$2 }' > $(BUS_PLAN_FAULT_DIR)/net.txt
	grep -m1 -E '^ *- PLACEMENT RECT ' $(PNR_DIR)/place.def | tr -d '()' \
	    | awk '{ x = int(($$4 + $$6) / 2); y = $$5 + 10000; print x - 2500, y, x + 2500, y + 570, "M6" }' \
	    > $(BUS_PLAN_FAULT_DIR)/guide.txt
	test -s $(BUS_PLAN_FAULT_DIR)/net.txt && test -s $(BUS_PLAN_FAULT_DIR)/guide.txt
	awk -v net=$$(cat $(BUS_PLAN_FAULT_DIR)/net.txt) -v guide="$$(cat $(BUS_PLAN_FAULT_DIR)/guide.txt)" \
	    '$$0 == net { found = 1 } found == 1 && $$0 == ")" { print guide; found = 2; added = 1 } { print } \
	    END { if (!added) exit 1 }' $(PNR_DIR)/reports/place.guide > $(BUS_PLAN_FAULT_DIR)/reports/place.guide
	echo "added to the guides of $$(cat $(BUS_PLAN_FAULT_DIR)/net.txt): $$(cat $(BUS_PLAN_FAULT_DIR)/guide.txt)"
	status=0; PNR_DIR=$(BUS_PLAN_FAULT_DIR) $(PNR) scripts/check_bus_plan.tcl > $(BUS_PLAN_FAULT_DIR)/check_bus_plan.log 2>&1 \
	    || status=$$?; test $$status = 1 || { tail -20 $(BUS_PLAN_FAULT_DIR)/check_bus_plan.log; echo "exit status $$status, not 1"; exit 1; }
	tail -1 $(BUS_PLAN_FAULT_DIR)/check_bus_plan.log | grep -q '^check_bus_plan: FAIL ('
	grep -q "^lane guide: $$(cat $(BUS_PLAN_FAULT_DIR)/net.txt) on M6 " $(BUS_PLAN_FAULT_DIR)/check_bus_plan.log \
	    || { tail -20 $(BUS_PLAN_FAULT_DIR)/check_bus_plan.log; echo "no lane guide names the net"; exit 1; }
	grep -E '^(lane guide|FAIL|check_bus_plan):' $(BUS_PLAN_FAULT_DIR)/check_bus_plan.log

# Floorplan checks on a routed database, the flow's own final stage or an ECO's
.PHONY: check-layout-final
check-layout-final: $(FINAL_DIR)/final.def
	CHECK_STAGE=final PNR_DIR=$(FINAL_DIR) $(PNR) $(CHECK_FLOORPLAN_TCL) \
	    > $(FINAL_DIR)/check_floorplan_final.log 2>&1 || { tail -30 $(FINAL_DIR)/check_floorplan_final.log; exit 1; }
	tail -1 $(FINAL_DIR)/check_floorplan_final.log

# Picture of a stage, by the open layout tool's viewer
PICTURE_STAGE ?= place
PICTURE_RESOLUTION ?= 0.25
.PHONY: picture
picture: $(PNR_DIR)/$(PICTURE_STAGE).odb
	PICTURE_DEF=$(PNR_DIR)/$(PICTURE_STAGE).def PICTURE_PNG=$(PNR_DIR)/$(PICTURE_STAGE).png \
	    PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/picture.log; exit 1; }

# Floorplan picture with the bus stations, for the README, and the routed block at full detail for the run records
PLAN_PICTURE_STAGE ?= place
.PHONY: pictures
pictures: $(PNR_DIR)/plan.png $(PNR_DIR)/final_routed.png

$(PNR_DIR)/plan.png $(PNR_DIR)/plan_760.png &: $(PNR_DIR)/$(PLAN_PICTURE_STAGE).def flow/picture_plan.py
	klayout -zz -rd def=$< -rd lefs="$(CELL_LEFS) $(MACRO_LEF)" \
	    -rd pictures="$(PNR_DIR)/plan.png:1400 $(PNR_DIR)/plan_760.png:760" -r flow/picture_plan.py \
	    > $(PNR_DIR)/picture_plan.log 2>&1 || { tail -20 $(PNR_DIR)/picture_plan.log; exit 1; }

$(PNR_DIR)/final_routed.png: $(PNR_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.125 PICTURE_SUPPLIES=1 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(PNR_DIR)/picture_routed.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/picture_routed.log; exit 1; }

# The final block without signal wires, with up to two lists of instances marked, such as an ECO's new cells
# and its spares
MARKED_PICTURE ?= $(FINAL_DIR)/final_marked.png
PICTURE_MARKS ?=
.PHONY: picture-marked
picture-marked: $(FINAL_DIR)/final.def flow/picture.tcl $(PICTURE_MARKS)
	test -n '$(PICTURE_MARKS)' || { echo "picture-marked: PICTURE_MARKS names no list"; exit 1; }
	mkdir -p $(dir $(MARKED_PICTURE))
	PICTURE_DEF=$< PICTURE_PNG=$(MARKED_PICTURE) PICTURE_RESOLUTION=0.125 PICTURE_SIGNALS=0 PICTURE_MARKS='$(PICTURE_MARKS)' \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(MARKED_PICTURE:.png=.log) 2>&1 \
	    || { tail -20 $(MARKED_PICTURE:.png=.log); exit 1; }
	grep '^picture: ' $(MARKED_PICTURE:.png=.log)

# Worst setup paths of a placed stage by class
PATHS_STAGE ?= cts
PATHS_SLACK ?= 0
# It reads the stage as built and never builds it, so it leaves the stage's content stamp alone.
.PHONY: paths
paths:
	test -s $(PNR_DIR)/$(PATHS_STAGE).odb || { echo "paths: no $(PNR_DIR)/$(PATHS_STAGE).odb"; exit 1; }
	PATHS_STAGE=$(PATHS_STAGE) PATHS_SLACK=$(PATHS_SLACK) $(PNR) scripts/path_classes.tcl > $(PNR_DIR)/reports/paths_$(PATHS_STAGE).txt.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/reports/paths_$(PATHS_STAGE).txt.log; exit 1; }
	sed -n '/^paths:/,$$p' $(PNR_DIR)/reports/paths_$(PATHS_STAGE).txt.log | tee $(PNR_DIR)/reports/paths_$(PATHS_STAGE).txt
