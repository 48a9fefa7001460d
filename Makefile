# ===========================================================================
# Makefile : synthesis, layout, views and sign-off of ccc
# ===========================================================================

DESIGN  := ccc
BUILD   := build
OUT     := $(BUILD)/$(DESIGN)
STAMPS  := $(OUT)/stamps
REPORTS := $(OUT)/reports
LOGS    := $(OUT)/logs

include tools/tools.mk

export FLOW_HOME  ?= /opt/orfs/flow
export PYTHON_EXE ?= python3
export RESULT_DIR := $(OUT)

# The design list names the RTL and the testbench, and rtl/ stands in for
# it until it exists.
DESIGN_LIST := design.json
ifneq ($(wildcard $(DESIGN_LIST)),)
RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_LIST)"))["files"]))')
BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_LIST)"))["bench"]["files"]))')
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_LIST)"))["bench"]["top"])')
else
RTL   := $(sort $(wildcard rtl/*.v rtl/*.sv))
BENCH := $(sort $(wildcard tb/*.sv))
BENCH_TOP := ccc_tb
endif
MODELS := $(sort $(wildcard tb/models/*.v))

CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
SETUP       := flow/settings.tcl flow/setup.tcl flow/report.tcl $(CONSTRAINTS)

.PHONY: all synth floorplan place cts route finish eco timing views picture sim model \
        equiv ci ci-flow check-floorplan check-floorplan-bad signoff clean FORCE

all: finish

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stamp holds the hash of its stage's inputs and is rewritten only when
# that hash changes, so a stage reruns on a change of content and never on
# a newer date alone. Upstream stamps are inputs too, which chains them.
define stamp
	@mkdir -p $(STAMPS) $(REPORTS) $(LOGS)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(notdir $@) changed"; fi
endef

define route_stage
	@echo "$(1): router, log in $(LOGS)/$(1).log"
	@$(ROUTER_RUN) flow/$(2).tcl > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
	@grep -E "^(worst slack|tns|Design area)" $(LOGS)/$(1).log || true
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
$(STAMPS)/1_synth: $(RTL) tools/synth.tcl tools/tools.mk flow/settings.tcl $(CONSTRAINTS) FORCE
	$(stamp)

$(OUT)/1_synth.v: $(STAMPS)/1_synth
	@echo "1_synth: synthesis, log in $(LOGS)/1_synth.log"
	@rm -rf $(OUT)/synth_stages
	@$(SYNTH_RUN) $@ $(OUT)/synth_stages $(REPORTS) $(SYNTH_THREADS) $(RTL) > $(LOGS)/1_synth.log 2>&1 \
	    || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(LOGS)/1_synth.log

synth: $(OUT)/1_synth.v

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
$(STAMPS)/2_floorplan: $(STAMPS)/1_synth flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(SETUP) FORCE | $(OUT)/1_synth.v
	$(stamp)

$(OUT)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(call route_stage,2_floorplan,floorplan)

$(STAMPS)/3_place: $(STAMPS)/2_floorplan flow/place.tcl flow/scan_stitch.tcl $(SETUP) FORCE | $(OUT)/2_floorplan.odb
	$(stamp)

$(OUT)/3_place.odb: $(STAMPS)/3_place
	$(call route_stage,3_place,place)

$(STAMPS)/4_cts: $(STAMPS)/3_place flow/cts.tcl flow/cts_repair.tcl $(SETUP) FORCE | $(OUT)/3_place.odb
	$(stamp)

$(OUT)/4_cts.odb: $(STAMPS)/4_cts
	$(call route_stage,4_1_tree,cts)
	$(call route_stage,4_cts,cts_repair)

$(STAMPS)/5_route: $(STAMPS)/4_cts flow/route.tcl $(SETUP) FORCE | $(OUT)/4_cts.odb
	$(stamp)

$(OUT)/5_route.odb: $(STAMPS)/5_route
	$(call route_stage,5_route,route)

$(STAMPS)/6_final: $(STAMPS)/5_route flow/finish.tcl flow/eco.tcl flow/gds_merge.py $(SETUP) FORCE | $(OUT)/5_route.odb
	$(stamp)

$(OUT)/6_final.odb: $(STAMPS)/6_final
	$(call route_stage,6_final,finish)

$(OUT)/6_final.gds: $(OUT)/6_final.odb
	@echo "6_final: GDS merge"
	@$(PYTHON_EXE) flow/gds_merge.py $(OUT)/6_final.def $@ > $(LOGS)/6_gds.log 2>&1 \
	    || { tail -30 $(LOGS)/6_gds.log; exit 1; }

# An ECO is a script of edits on the final database, named by ECO_SCRIPT.
eco: $(OUT)/6_final.odb
	@test -n "$(ECO_SCRIPT)" || { echo "eco: ECO_SCRIPT names no edit"; exit 1; }
	@echo "7_eco: router, log in $(LOGS)/7_eco.log"
	@ECO_SCRIPT=$(ECO_SCRIPT) $(ROUTER_RUN) flow/eco.tcl > $(LOGS)/7_eco.log 2>&1 \
	    || { tail -30 $(LOGS)/7_eco.log; exit 1; }

floorplan: $(OUT)/2_floorplan.odb
place:     $(OUT)/3_place.odb
cts:       $(OUT)/4_cts.odb
route:     $(OUT)/5_route.odb
finish:    $(OUT)/6_final.gds

# ---------------------------------------------------------------------------
# Timing of a saved stage in every mode
# ---------------------------------------------------------------------------
TIMING_STAGE ?= 3_place

timing: $(OUT)/$(TIMING_STAGE).odb
	@TIMING_STAGE=$(TIMING_STAGE) $(ROUTER_RUN) flow/timing.tcl > $(LOGS)/timing_$(TIMING_STAGE).log 2>&1 \
	    || { tail -30 $(LOGS)/timing_$(TIMING_STAGE).log; exit 1; }
	@cat $(REPORTS)/$(TIMING_STAGE)_modes_summary.txt

# ---------------------------------------------------------------------------
# Pictures and hand-off views
# ---------------------------------------------------------------------------
PICTURE_STAGE ?= 3_place

picture: $(OUT)/$(PICTURE_STAGE).odb
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(OUT)/$(PICTURE_STAGE).def PICTURE_PNG=$(OUT)/$(PICTURE_STAGE).png \
	    openroad -exit -no_splash flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	    || { tail -30 $(LOGS)/picture.log; exit 1; }
	@echo "picture: $(OUT)/$(PICTURE_STAGE).png"

$(STAMPS)/views: $(STAMPS)/6_final flow/views.tcl $(SETUP) FORCE | $(OUT)/6_final.gds
	$(stamp)

$(OUT)/views/$(DESIGN).lef: $(STAMPS)/views
	@mkdir -p $(OUT)/views
	@for corner in SS TT FF; do \
	    echo "views: $$corner, log in $(LOGS)/views_$$corner.log"; \
	    VIEW_CORNER=$$corner $(ROUTER_RUN) flow/views.tcl > $(LOGS)/views_$$corner.log 2>&1 \
	        || { tail -30 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	@cp $(OUT)/6_final.gds $(OUT)/views/$(DESIGN).gds

views: $(OUT)/views/$(DESIGN).lef

# ---------------------------------------------------------------------------
# Simulation, protocol models and equivalence
# ---------------------------------------------------------------------------
# The kit ships its cell models in RVT only. The RTL's few kit cells are
# LVT, so the models are renamed into a run-time copy under build/.
CELL_MODELS := $(OUT)/sim/cells_SEQ_L.v $(OUT)/sim/cells_AO_L.v $(OUT)/sim/cells_INVBUF_L.v

$(OUT)/sim/cells_%_L.v:
	@mkdir -p $(OUT)/sim
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$*_RVT_*.v) > $@

# Every run of the design list, each of which must end on BENCH PASS.
sim: $(CELL_MODELS)
	@test -f $(DESIGN_LIST) || { echo "sim: $(DESIGN_LIST) is missing"; exit 1; }
	@mkdir -p $(OUT)/sim
	@python3 -c 'import json; [print(p) for p in json.load(open("$(DESIGN_LIST)"))["bench"]["plusargs"]]' | \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -c 'A-Za-z0-9=\n' '_'); \
	    $(SIM_RUN) $(addprefix $(SIM_LIBRARY) ,$(CELL_MODELS)) $(MODELS) $(RTL) $(BENCH) --top $(BENCH_TOP) $$plusargs > $(OUT)/sim/$$name.log 2>&1; \
	    last=$$(tail -1 $(OUT)/sim/$$name.log); \
	    echo "sim $$plusargs: $$last"; \
	    [ "$$last" = "BENCH PASS" ] || exit 1; \
	done

model:
	$(MAKE) -C model

equiv: $(OUT)/3_place.odb
	@EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv.sh $(OUT)/3_place.v $(OUT)/equiv $(RTL)

# ---------------------------------------------------------------------------
# Checks of the placed design
# ---------------------------------------------------------------------------
check-floorplan: $(OUT)/3_place.odb
	@CHECK_DB=$(OUT)/3_place.odb $(ROUTER_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 \
	    || { tail -30 $(LOGS)/check_floorplan.log; exit 1; }
	@tail -12 $(LOGS)/check_floorplan.log

# The check must fail, by its own verdicts, on a layout that breaks the
# targets.
check-floorplan-bad: $(OUT)/3_place.odb
	@if CHECK_DB=$(OUT)/3_place.odb CHECK_EDIT=tests/cases/floorplan_bad.tcl \
	    $(ROUTER_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-bad: the check passed a bad layout"; exit 1; \
	fi
	@grep "^FAIL" $(LOGS)/check_floorplan_bad.log || { tail -20 $(LOGS)/check_floorplan_bad.log; exit 1; }
	@echo "check-floorplan-bad: failed as expected"

ci-flow: $(OUT)/3_place.odb check-floorplan check-floorplan-bad
	signoff run signoff/$(DESIGN).toml --early $(OUT)/3_place.def

ci: ci-flow equiv
	signoff run signoff/$(DESIGN).toml --only lock,design,bench

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
signoff: finish views check-floorplan
	signoff run signoff/$(DESIGN).toml

clean:
	rm -rf $(OUT)

FORCE:
