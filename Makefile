# ===========================================================================
# Makefile : synthesis, layout, views and sign-off of ccc
# ===========================================================================

DESIGN  := ccc
LEVEL   ?= ccc
BUILD   := build
OUT     := $(BUILD)/$(LEVEL)
STAMPS  := $(OUT)/stamps
REPORTS := $(OUT)/reports
LOGS    := $(OUT)/logs

include tools/tools.mk
include tools/defines.mk

export FLOW_HOME  ?= /opt/orfs/flow
export PYTHON_EXE ?= python3
export RESULT_DIR := $(OUT)
export LEVEL

# ---------------------------------------------------------------------------
# Sources by level
# ---------------------------------------------------------------------------
# Every level takes rtl/ and tb/. ccc and ccc_sq have two 256x64 context
# data macros a way (design_ccc.json), ccc_m14 one 256x128 (design.json).
SRC_ROOT := .
ifeq ($(LEVEL),ccc_m14)
DESIGN_LIST := design.json
else
DESIGN_LIST := design_ccc.json
endif

# The design list names the RTL and the testbench, and rtl/ stands in for
# it until it exists.
ifneq ($(wildcard $(DESIGN_LIST)),)
RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_LIST)"))["files"]))')
BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_LIST)"))["bench"]["files"]))')
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_LIST)"))["bench"]["top"])')
DEFINES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_LIST)")).get("defines") or []))')
BENCH_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_LIST)"))["bench"].get("defines") or []))')
MACROS    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_LIST)")).get("macros") or []))')
else
RTL   := $(sort $(wildcard rtl/*.v rtl/*.sv))
BENCH := $(sort $(wildcard tb/*.sv))
BENCH_TOP := ccc_tb
endif
MODELS := $(sort $(wildcard $(SRC_ROOT)/tb/models/*.v))

CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
LEVEL_FLOW  := $(sort $(wildcard flow/levels/$(LEVEL)/*.tcl))
SETUP       := flow/settings.tcl $(LEVEL_FLOW) flow/setup.tcl flow/report.tcl $(ROUTER_HOOKS) $(CONSTRAINTS)

.PHONY: all synth floorplan place cts route finish eco-script timing views picture pictures sim model cell-count scan-census hold-trace skew-trace \
        path-classes port-timing \
        equiv ci check-floorplan check-floorplan-bad signoff signoff-level signoff-mbist-power clean FORCE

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
	@$(call SYNTH_DEFINE,$(DEFINES)) $(SYNTH_RUN) $@ $(OUT)/synth_stages $(REPORTS) $(SYNTH_THREADS) $(RTL) > $(LOGS)/1_synth.log 2>&1 \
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

$(STAMPS)/3_place: $(STAMPS)/2_floorplan flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(SETUP) FORCE | $(OUT)/2_floorplan.odb
	$(stamp)

$(OUT)/3_place.odb: $(STAMPS)/3_place
	$(call route_stage,3_place,place)

$(STAMPS)/4_cts: $(STAMPS)/3_place flow/cts.tcl flow/gate_clones.tcl flow/macro_clock.tcl flow/scan_order.tcl flow/cts_repair.tcl flow/hold_cells.tcl $(SETUP) FORCE | $(OUT)/3_place.odb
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

# A scripted edit on the final database, named by ECO_SCRIPT
eco-script: $(OUT)/6_final.odb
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

# Pictures of a finished layout for the README and the run records. The
# GUI neither stops on a failed command nor returns its status, so a run
# counts only with its closing line and every file, and a time limit ends a
# hung session. ImageMagick then turns each picture into a palette image,
# which keeps a routed layout under 400 kB.
PICTURE_BUILD ?= $(OUT)
PICTURE_DIR   := $(PICTURE_BUILD)/pictures
PICTURE_NAMES := $(addprefix $(LEVEL)_,layout placement_units clock_tree drop_vdd drop_vss congestion)
PICTURE_RUN    = QT_QPA_PLATFORM=offscreen RESULT_DIR=$(PICTURE_BUILD) PICTURE_DIR=$(PICTURE_DIR) \
                 timeout 3600 openroad -gui -no_splash -threads 2 flow/pictures.tcl

pictures:
	@for file in 4_cts.def 6_final.def 6_final.spef; do \
	    test -s $(PICTURE_BUILD)/$$file || { echo "pictures: $(PICTURE_BUILD)/$$file missing"; exit 1; }; \
	done
	@rm -rf $(PICTURE_DIR)
	@mkdir -p $(PICTURE_DIR)
	@$(PYTHON_EXE) scripts/bump_sources.py $(PICTURE_BUILD)/6_final.def > $(PICTURE_DIR)/bump_sources.toml
	@for part in final congestion; do \
	    echo "pictures: $$part, log in $(PICTURE_DIR)/$$part.log"; \
	    PICTURE_SCRIPT=flow/pictures_$$part.tcl $(PICTURE_RUN) > $(PICTURE_DIR)/$$part.log 2>&1; \
	    grep -q "^pictures: done" $(PICTURE_DIR)/$$part.log || { tail -30 $(PICTURE_DIR)/$$part.log; exit 1; }; \
	done
	@for name in $(PICTURE_NAMES); do \
	    test -s $(PICTURE_DIR)/$$name.png || { echo "pictures: $$name.png missing"; exit 1; }; \
	    magick $(PICTURE_DIR)/$$name.png -dither None -colors 128 PNG8:$(PICTURE_DIR)/$$name.png || exit 1; \
	done
	@grep -h -E "^(Net|Percentage drop)" $(PICTURE_DIR)/final.log
	@ls -l $(PICTURE_DIR)/*.png

# One router session for each corner and mode. The func session of a
# corner extracts its parasitics, which the other modes of that corner
# read, so it comes first.
VIEW_DIR      := $(OUT)/views
VIEW_SESSIONS := SS:func SS:shift SS:mbist SS:capture TT:func TT:shift FF:func FF:shift
VIEW_MODES    := func shift mbist capture
VIEW_FILES    := $(addprefix $(VIEW_DIR)/$(DESIGN),.gds .odb .def .v .lef) \
                 $(foreach corner,SS TT FF,$(VIEW_DIR)/$(DESIGN)_$(corner).lib \
                     $(VIEW_DIR)/$(DESIGN)_shift_$(corner).lib $(VIEW_DIR)/$(DESIGN)_$(corner).spef) \
                 $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN)_$(mode).sdc)

$(STAMPS)/views: $(STAMPS)/6_final flow/views.tcl flow/model_derates.tcl $(SETUP) FORCE | $(OUT)/6_final.gds
	$(stamp)

# The views of the database in $(1), written to $(1)/views
define write_views
	@rm -rf $(1)/views
	@mkdir -p $(1)/views $(1)/logs
	@for session in $(VIEW_SESSIONS); do \
	    corner=$${session%%:*}; mode=$${session##*:}; \
	    echo "views: $$corner $$mode, log in $(1)/logs/views_$${corner}_$$mode.log"; \
	    RESULT_DIR=$(1) VIEW_CORNER=$$corner VIEW_MODE=$$mode $(ROUTER_RUN) flow/views.tcl > $(1)/logs/views_$${corner}_$$mode.log 2>&1 \
	        || { tail -30 $(1)/logs/views_$${corner}_$$mode.log; rm -f $@; exit 1; }; \
	done
	@cp $(1)/6_final.gds $(1)/views/$(DESIGN).gds
	@cp $(1)/6_final.odb $(1)/views/$(DESIGN).odb
	@cp $(1)/6_final.def $(1)/views/$(DESIGN).def
	@for file in $(patsubst $(VIEW_DIR)/%,$(1)/views/%,$(VIEW_FILES)); do \
	    test -s $$file || { echo "views: $$file is missing"; rm -f $@; exit 1; }; \
	done
	@echo "views: $(words $(VIEW_FILES)) files in $(1)/views"
endef

$(VIEW_DIR)/$(DESIGN).lef: $(STAMPS)/views
	$(call write_views,$(OUT))

views: $(VIEW_DIR)/$(DESIGN).lef

# ---------------------------------------------------------------------------
# Cells added at each stage
# ---------------------------------------------------------------------------
COUNT_STAGES := floorplan:2_floorplan place:3_place tree:4_1_tree repair:4_cts route:5_route final:6_final

cell-count:
	@mkdir -p $(OUT)/cell_count
	@lists=""; \
	for entry in $(COUNT_STAGES); do \
	    label=$${entry%%:*}; stage=$${entry##*:}; \
	    CELL_COUNT_DB=$(OUT)/$$stage.odb CELL_COUNT_OUT=$(OUT)/cell_count/$$stage.txt \
	        $(ROUTER_RUN) scripts/cell_count.tcl > $(LOGS)/cell_count_$$stage.log 2>&1 \
	        || { tail -20 $(LOGS)/cell_count_$$stage.log; exit 1; }; \
	    lists="$$lists $$label=$(OUT)/cell_count/$$stage.txt"; \
	done; \
	python3 scripts/cell_count.py $(REPORTS)/synth_results.txt $$lists > $(REPORTS)/cell_count.rst
	@cat $(REPORTS)/cell_count.rst

# SI and SE drivers, input ports without a port buffer and cells that
# drive nothing, in one saved stage
CENSUS_STAGE ?= 3_place

scan-census:
	@test -s $(OUT)/$(CENSUS_STAGE).odb || { echo "scan census: $(OUT)/$(CENSUS_STAGE).odb missing"; exit 1; }
	@mkdir -p $(REPORTS) $(LOGS)
	@CENSUS_DB=$(OUT)/$(CENSUS_STAGE).odb CENSUS_OUT=$(REPORTS)/scan_census_$(CENSUS_STAGE).txt \
	    $(ROUTER_RUN) scripts/scan_census.tcl > $(LOGS)/scan_census_$(CENSUS_STAGE).log 2>&1 \
	    || { tail -20 $(LOGS)/scan_census_$(CENSUS_STAGE).log; exit 1; }
	@cat $(REPORTS)/scan_census_$(CENSUS_STAGE).txt

# Hold-repaired endpoints timed before and after their repair. The final
# view lists the endpoints, so it runs first.
HOLD_TRACE_BUILD ?= $(OUT)

hold-trace:
	@mkdir -p $(HOLD_TRACE_BUILD)/reports $(HOLD_TRACE_BUILD)/logs
	@for view in final tree route; do \
	    echo "hold trace: $$view, log in $(HOLD_TRACE_BUILD)/logs/hold_trace_$$view.log"; \
	    HOLD_TRACE_BUILD=$(HOLD_TRACE_BUILD) HOLD_TRACE_VIEW=$$view $(ROUTER_RUN) scripts/hold_trace.tcl \
	        > $(HOLD_TRACE_BUILD)/logs/hold_trace_$$view.log 2>&1 \
	        || { tail -20 $(HOLD_TRACE_BUILD)/logs/hold_trace_$$view.log; exit 1; }; \
	done
	python3 scripts/hold_trace.py $(HOLD_TRACE_BUILD)/reports/hold_trace > $(HOLD_TRACE_BUILD)/reports/hold_trace.rst
	@cat $(HOLD_TRACE_BUILD)/reports/hold_trace.rst

# ---------------------------------------------------------------------------
# Clock skew and wire length of two layouts
# ---------------------------------------------------------------------------
# SKEW_TRACE_RUNS lists LABEL=BUILD,SIGNOFF entries, the older layout
# first. BUILD holds 6_final.odb, .spef and .def, and SIGNOFF is the
# sign-off output that timed them (the clocks check at least). Each tree
# is traced on its extracted parasitics, then on placement estimates as
# built, without the macro clock branches, and with the macro gates behind
# buffers of their own.
SKEW_TRACE_RUNS ?= r17=$(OUT),$(BUILD)/signoff/$(LEVEL)
SKEW_TRACE_OUT  ?= $(OUT)/skew_trace

skew-trace:
	@mkdir -p $(SKEW_TRACE_OUT)
	@traces=""; defs=""; \
	for entry in $(SKEW_TRACE_RUNS); do \
	    label=$${entry%%=*}; paths=$${entry#*=}; build=$${paths%%,*}; signoff=$${paths#*,}; \
	    mkdir -p $(SKEW_TRACE_OUT)/$$label; \
	    for view in final est detached buffered; do \
	        spef=""; edit=""; \
	        if [ $$view = final ]; then spef=$$build/6_final.spef; fi; \
	        if [ $$view = detached ]; then edit=scripts/detach_macro_gates.tcl; fi; \
	        if [ $$view = buffered ]; then edit=scripts/buffer_macro_gates.tcl; fi; \
	        echo "skew trace: $$label $$view, log in $(SKEW_TRACE_OUT)/$$label/clock_tree_$$view.log"; \
	        TRACE_DB=$$build/6_final.odb TRACE_SPEF=$$spef TRACE_EDIT=$$edit RESULT_DIR=$(SKEW_TRACE_OUT)/$$label \
	            TRACE_OUT=$(SKEW_TRACE_OUT)/$$label/clock_tree_$$view.tsv $(ROUTER_RUN) scripts/clock_tree_trace.tcl \
	            > $(SKEW_TRACE_OUT)/$$label/clock_tree_$$view.log 2>&1 \
	            || { tail -20 $(SKEW_TRACE_OUT)/$$label/clock_tree_$$view.log; exit 1; }; \
	    done; \
	    traces="$$traces $$label=$(SKEW_TRACE_OUT)/$$label,$$signoff/timing"; \
	    defs="$$defs $$label=$$build/6_final.def"; \
	done; \
	python3 scripts/clock_tree_trace.py $$traces > $(SKEW_TRACE_OUT)/clock_skew.txt && \
	python3 scripts/wire_split.py $$defs > $(SKEW_TRACE_OUT)/wire_split.txt
	@cat $(SKEW_TRACE_OUT)/clock_skew.txt $(SKEW_TRACE_OUT)/wire_split.txt

# ---------------------------------------------------------------------------
# Clock pin slew at TT and what drives it
# ---------------------------------------------------------------------------
# SLEW_BUILD holds 6_final.odb and its .spef. The worst clock pin of each
# kind is traced back to the clock port, with the pins that SLEW_PINS
# names. The bad input names a pin that is not a clock pin.
SLEW_BUILD ?= $(OUT)
SLEW_PINS  ?=
SLEW_OUT   := $(OUT)/clock_slew
SLEW_RUN    = SLEW_DB=$(SLEW_BUILD)/6_final.odb SLEW_SPEF=$(SLEW_BUILD)/6_final.spef $(ROUTER_RUN) scripts/clock_slew.tcl

.PHONY: clock-slew clock-slew-bad

clock-slew:
	@mkdir -p $(SLEW_OUT)
	@SLEW_PINS="$(SLEW_PINS)" SLEW_OUT=$(SLEW_OUT)/clock_slew.tsv $(SLEW_RUN) > $(SLEW_OUT)/clock_slew.log 2>&1 \
	    || { tail -20 $(SLEW_OUT)/clock_slew.log; exit 1; }
	@grep -E "^(flop|latch|gate|macro) |^clock pins| at .* ps$$" $(SLEW_OUT)/clock_slew.log
	@column -t -s "$$(printf '\t')" $(SLEW_OUT)/clock_slew.tsv

clock-slew-bad:
	@mkdir -p $(SLEW_OUT)
	@if SLEW_PINS=scan_lockup_1/D SLEW_OUT=$(SLEW_OUT)/clock_slew_bad.tsv $(SLEW_RUN) > $(SLEW_OUT)/clock_slew_bad.log 2>&1; then \
	    echo "$@: the trace passed a pin that is not a clock pin"; exit 1; \
	fi
	@grep "^FAIL clock_slew scan_lockup_1/D is not a clock pin" $(SLEW_OUT)/clock_slew_bad.log
	@echo "$@: failed as expected"

# ---------------------------------------------------------------------------
# Every clock pin at TT on sign-off's parasitics
# ---------------------------------------------------------------------------
# Flops, latches, clock gates and macros of the routed database in
# CLOCK_PIN_BUILD, timed in func on the TT parasitics of the sign-off
# output in CLOCK_PIN_SIGNOFF (a whole run or one of --only slack), which
# must have timed that same layout. Any pin above the specification's
# 60 ps fails. Sign-off's own clock slew figure covers the flop and latch
# clock pins alone, not the clock gates' or the macros' (run r36).
CLOCK_PIN_BUILD   ?= $(OUT)
CLOCK_PIN_SIGNOFF ?= $(BUILD)/signoff/$(LEVEL)
CLOCK_PIN_OUT     ?= $(BUILD)/clock_pins/$(notdir $(CLOCK_PIN_BUILD))
CLOCK_PIN_LIMIT   ?= 60
CLOCK_PIN_BAD     := $(CLOCK_PIN_OUT)/bad

.PHONY: check-clock-pins check-clock-pins-bad
check-clock-pins check-clock-pins-bad: ROUTER_THREADS = 4

check-clock-pins:
	@mkdir -p $(CLOCK_PIN_OUT)
	@test -s $(CLOCK_PIN_SIGNOFF)/parasitics/TT.spef \
	    || { echo "FAIL clock_pins no sign-off parasitics at TT in $(CLOCK_PIN_SIGNOFF)"; exit 1; }
	@test -s $(CLOCK_PIN_SIGNOFF)/layout/final.def \
	    || { echo "FAIL clock_pins no layout in the sign-off output $(CLOCK_PIN_SIGNOFF)"; exit 1; }
	@cmp -s $(CLOCK_PIN_SIGNOFF)/layout/final.def $(CLOCK_PIN_BUILD)/6_final.def \
	    || { echo "FAIL clock_pins $(CLOCK_PIN_SIGNOFF) timed another layout than $(CLOCK_PIN_BUILD)/6_final.def"; exit 1; }
	@status=0; \
	SLEW_DB=$(CLOCK_PIN_BUILD)/6_final.odb SLEW_SPEF=$(CLOCK_PIN_SIGNOFF)/parasitics/TT.spef SLEW_LIMIT=$(CLOCK_PIN_LIMIT) \
	    SLEW_OUT=$(CLOCK_PIN_OUT)/trace.tsv SLEW_ALL=$(CLOCK_PIN_OUT)/clock_pins.tsv RESULT_DIR=$(CLOCK_PIN_OUT) \
	    $(ROUTER_RUN) scripts/clock_slew.tcl > $(CLOCK_PIN_OUT)/clock_pins.log 2>&1 || status=1; \
	grep -E "^(flop|latch|gate|macro) |^clock pins|^above |^no clock |^(PASS|FAIL) " $(CLOCK_PIN_OUT)/clock_pins.log; \
	grep -q "^PASS clock_pins" $(CLOCK_PIN_OUT)/clock_pins.log || status=1; \
	if [ $$status -ne 0 ] && ! grep -q "^FAIL " $(CLOCK_PIN_OUT)/clock_pins.log; then \
	    tail -20 $(CLOCK_PIN_OUT)/clock_pins.log; echo "FAIL clock_pins did not finish, log in $(CLOCK_PIN_OUT)/clock_pins.log"; \
	fi; \
	exit $$status

# Two bad inputs, each of which must fail by its own verdict: a limit of
# 20 ps, which no layout of this kit meets, and a copy of the sign-off
# output without its parasitics.
check-clock-pins-bad:
	@rm -rf $(CLOCK_PIN_BAD) && mkdir -p $(CLOCK_PIN_BAD)/signoff/layout
	@if $(MAKE) --no-print-directory check-clock-pins CLOCK_PIN_LIMIT=20 CLOCK_PIN_OUT=$(CLOCK_PIN_BAD)/limit \
	    > $(CLOCK_PIN_BAD)/limit.log 2>&1; then \
	    echo "$@: the check passed a limit of 20 ps"; exit 1; \
	fi
	@grep "^FAIL clock_pins [0-9]* of [0-9]* clock pins above 20 ps" $(CLOCK_PIN_BAD)/limit.log \
	    || { tail -5 $(CLOCK_PIN_BAD)/limit.log; exit 1; }
	@ln -s $(abspath $(CLOCK_PIN_SIGNOFF))/layout/final.def $(CLOCK_PIN_BAD)/signoff/layout/final.def
	@if $(MAKE) --no-print-directory check-clock-pins CLOCK_PIN_SIGNOFF=$(CLOCK_PIN_BAD)/signoff CLOCK_PIN_OUT=$(CLOCK_PIN_BAD)/no_spef \
	    > $(CLOCK_PIN_BAD)/no_spef.log 2>&1; then \
	    echo "$@: the check passed a sign-off output without parasitics"; exit 1; \
	fi
	@grep "^FAIL clock_pins no sign-off parasitics at TT" $(CLOCK_PIN_BAD)/no_spef.log \
	    || { tail -5 $(CLOCK_PIN_BAD)/no_spef.log; exit 1; }
	@echo "$@: failed as expected"

# ---------------------------------------------------------------------------
# DRC markers that sign-off does not judge, by rule and by where they lie
# ---------------------------------------------------------------------------
# DRC_RUN is a sign-off output folder that holds the drc check, and
# DRC_DEF the final DEF that it read. The bad input is a copy of the
# marker list with a broken line.
DRC_RUN  ?= $(BUILD)/signoff/$(LEVEL)
DRC_DEF  ?= $(OUT)/6_final.def
DRC_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
            $(foreach f,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef) \
            $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
DRC_BAD  := $(BUILD)/drc_markers_bad

.PHONY: drc-markers drc-markers-bad

drc-markers:
	@python3 scripts/drc_markers.py $(DRC_RUN)/drc/violations.txt $(DRC_DEF) $(DRC_LEFS)

drc-markers-bad:
	@rm -rf $(DRC_BAD) && mkdir -p $(DRC_BAD)
	@head -100 $(DRC_RUN)/drc/violations.txt > $(DRC_BAD)/violations.txt
	@echo "M1.S.2 1.0 2.0 3.0" >> $(DRC_BAD)/violations.txt
	@if python3 scripts/drc_markers.py $(DRC_BAD)/violations.txt $(DRC_DEF) $(DRC_LEFS) > $(DRC_BAD)/cut.log 2>&1; then \
	    echo "$@: the script passed a broken marker line"; exit 1; \
	fi
	@grep "^FAIL drc_markers .*violations.txt:101: a marker line is not understood" $(DRC_BAD)/cut.log
	@echo "$@: failed as expected"

# ---------------------------------------------------------------------------
# Power by group
# ---------------------------------------------------------------------------
# POWER_RUN is a sign-off output folder that holds the power check. The bad
# input is a copy of it whose instance table is cut short by a broken line,
# and a copy with no instance table at all.
POWER_RUN ?= $(BUILD)/signoff/$(LEVEL)
POWER_BAD := $(BUILD)/power_groups_bad

.PHONY: power-groups power-groups-bad

power-groups:
	@python3 scripts/power_groups.py $(POWER_RUN)

power-groups-bad:
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/power $(POWER_BAD)/layout
	@cp $(POWER_RUN)/report.json $(POWER_BAD)/
	@ln -s $(abspath $(POWER_RUN))/layout/final.v $(POWER_BAD)/layout/final.v
	@if python3 scripts/power_groups.py $(POWER_BAD) > $(POWER_BAD)/missing.log 2>&1; then \
	    echo "$@: the generator passed a folder with no instance table"; exit 1; \
	fi
	@grep "^power_groups: .*instances.tsv: .*No such file" $(POWER_BAD)/missing.log
	@head -1000 $(POWER_RUN)/power/instances.tsv > $(POWER_BAD)/power/instances.tsv
	@printf 'u_cut\tSDFHx1_ASAP7_75t_L\t0.0\n' >> $(POWER_BAD)/power/instances.tsv
	@if python3 scripts/power_groups.py $(POWER_BAD) > $(POWER_BAD)/cut.log 2>&1; then \
	    echo "$@: the generator passed a broken instance table"; exit 1; \
	fi
	@grep "^power_groups: .*instances.tsv:1001: unparsed line" $(POWER_BAD)/cut.log
	@echo "$@: failed as expected"

# ---------------------------------------------------------------------------
# Repair cells of a final layout
# ---------------------------------------------------------------------------
# REPAIR_RUN is the sign-off output whose power check timed REPAIR_DEF. The
# bad inputs are its instance table cut short, once clean and once by a
# broken line.
REPAIR_RUN  ?= $(BUILD)/signoff/$(LEVEL)
REPAIR_DEF  ?= $(OUT)/6_final.def
REPAIR_LEFS := $(foreach f,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef)
REPAIR_BAD  := $(BUILD)/repair_cells_bad

.PHONY: repair-cells repair-cells-bad

repair-cells:
	@python3 scripts/repair_cells.py $(REPAIR_DEF) $(REPAIR_RUN) $(REPAIR_LEFS)

repair-cells-bad:
	@rm -rf $(REPAIR_BAD) && mkdir -p $(REPAIR_BAD)/power
	@cp $(REPAIR_RUN)/report.json $(REPAIR_BAD)/
	@head -1000 $(REPAIR_RUN)/power/instances.tsv > $(REPAIR_BAD)/power/instances.tsv
	@if python3 scripts/repair_cells.py $(REPAIR_DEF) $(REPAIR_BAD) $(REPAIR_LEFS) > $(REPAIR_BAD)/short.log 2>&1; then \
	    echo "$@: the generator passed a power table without every instance"; exit 1; \
	fi
	@grep "^repair_cells: .* has no row in the power table" $(REPAIR_BAD)/short.log
	@printf 'u_cut\tSDFHx1_ASAP7_75t_L\t0.0\n' >> $(REPAIR_BAD)/power/instances.tsv
	@if python3 scripts/repair_cells.py $(REPAIR_DEF) $(REPAIR_BAD) $(REPAIR_LEFS) > $(REPAIR_BAD)/cut.log 2>&1; then \
	    echo "$@: the generator passed a broken instance table"; exit 1; \
	fi
	@grep "^repair_cells: .*instances.tsv:1001: unparsed line" $(REPAIR_BAD)/cut.log
	@echo "$@: failed as expected"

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
	    $(SIM_RUN) $(call SIM_DEFINES,$(BENCH_DEFINES)) $(addprefix $(SIM_LIBRARY) ,$(CELL_MODELS)) $(MODELS) $(RTL) $(BENCH) --top $(BENCH_TOP) $$plusargs > $(OUT)/sim/$$name.log 2>&1; \
	    last=$$(tail -1 $(OUT)/sim/$$name.log); \
	    echo "sim $$plusargs: $$last"; \
	    [ "$$last" = "BENCH PASS" ] || exit 1; \
	done

model:
	$(MAKE) -C model

equiv: $(OUT)/3_place.odb
	@$(call EQUIV_DEFINE,$(DEFINES)) $(call EQUIV_MACRO,$(filter-out fakeram_256x64 fakeram7_256x32,$(MACROS))) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_HINTS=$(OUT)/synth_stages tools/equiv.sh $(OUT)/3_place.v $(OUT)/equiv $(RTL)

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

# ---------------------------------------------------------------------------
# Checks of the final design
# ---------------------------------------------------------------------------
# The project's own checks of the targets that sign-off does not measure.
# They judge the databases as built and never start a flow stage, so a
# missing database fails them. Each has a bad input that it must fail.
CHECKS     := check-scan-shift check-reset-sim check-macro-gate check-macro-slack check-slvt check-clock-latency \
              check-scan-links check-views-lef check-views-sdc check-timing-model check-abstract-pins
CHECKS_BAD := $(addsuffix -bad,$(CHECKS))

.PHONY: checks $(CHECKS) $(CHECKS_BAD)

GATE_NETLIST ?= $(OUT)/6_final.v
CHECK_STAGE  ?= 6_final
CHECK_INPUTS  = CHECK_DB=$(OUT)/$(CHECK_STAGE).odb CHECK_SPEF=$(OUT)/$(CHECK_STAGE).spef
CHAIN_REPORT := $(REPORTS)/scan_chains.txt
CHECK_DIR    := $(OUT)/checks

# The checks are short, so the router gets four threads for them.
$(CHECKS) $(CHECKS_BAD): ROUTER_THREADS = 4

# The netlist holds LVT and SLVT cells of every kit group, each taken from
# the RVT models under its own name.
GATE_MODELS := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(OUT)/sim/cells_$(group)_L.v $(OUT)/sim/cells_$(group)_SL.v)

$(OUT)/sim/cells_%_SL.v:
	@mkdir -p $(OUT)/sim
	@test -n "$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$*_RVT_*.v)" \
	    || { echo "no kit cell models for $*"; exit 1; }
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$*_RVT_*.v) > $@

GATE_SIM = $(SIM_RUN) $(call SIM_DEFINES,$(BENCH_DEFINES)) $(addprefix $(SIM_LIBRARY) ,$(GATE_MODELS)) $(MODELS)

# Every check, bad inputs included, with a list of those that failed
checks:
	@failed=""; \
	for target in $(CHECKS) $(CHECKS_BAD); do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

# A router check: $(1) inputs, $(2) script, $(3) log name. A run that
# ends without its verdict fails.
define router_check
	@mkdir -p $(LOGS)
	@status=0; \
	$(1) $(ROUTER_RUN) scripts/$(2).tcl > $(LOGS)/$(3).log 2>&1 || status=1; \
	grep -v -E '^(read |generated-by|\[(INFO|WARNING) )' $(LOGS)/$(3).log; \
	grep -q "^PASS " $(LOGS)/$(3).log || status=1; \
	if [ $$status -ne 0 ] && ! grep -q "^FAIL " $(LOGS)/$(3).log; then \
	    echo "FAIL $(3) did not finish, log in $(LOGS)/$(3).log"; \
	fi; \
	exit $$status
endef

# The same check on a bad input, which it must fail by its own verdict
define router_check_bad
	@mkdir -p $(LOGS)
	@if $(1) CHECK_EDIT=tests/cases/$(4).tcl $(ROUTER_RUN) scripts/$(2).tcl > $(LOGS)/$(3).log 2>&1; then \
	    echo "$@: the check passed a bad input"; exit 1; \
	fi
	@grep "^FAIL " $(LOGS)/$(3).log || { tail -20 $(LOGS)/$(3).log; exit 1; }
	@echo "$@: failed as expected"
endef

# Scan shift through all chains, compared with the stitch report, as one
# shell command: $(1) netlist, $(2) log name. The shift runs 400 cycles
# past the longest chain.
define scan_shift
test -f $(1) || { echo "FAIL scan_shift $(1) is missing"; exit 1; }; \
test -f $(CHAIN_REPORT) || { echo "FAIL scan_shift $(CHAIN_REPORT) is missing"; exit 1; }; \
cycles=$$(awk '$$3 > longest { longest = $$3 } END { print longest + 400 }' $(CHAIN_REPORT)); \
$(GATE_SIM) $(1) tests/gate/ccc_scan_tb.sv --top ccc_scan_tb +shift_cycles=$$cycles > $(LOGS)/$(2).sim.log 2>&1 \
    || { tail -20 $(LOGS)/$(2).sim.log; echo "FAIL scan_shift the simulation failed"; exit 1; }; \
python3 scripts/check_scan_shift.py $(LOGS)/$(2).sim.log $(CHAIN_REPORT) > $(LOGS)/$(2).log; \
status=$$?; cat $(LOGS)/$(2).log; exit $$status
endef

# Control outputs through reset from an unknown start, as one shell
# command: $(1) netlist, $(2) log name
define reset_sim
test -f $(1) || { echo "FAIL reset_sim $(1) is missing"; exit 1; }; \
$(GATE_SIM) $(1) tests/gate/ccc_reset_tb.sv --top ccc_reset_tb > $(LOGS)/$(2).sim.log 2>&1 \
    || { tail -20 $(LOGS)/$(2).sim.log; echo "FAIL reset_sim the simulation failed"; exit 1; }; \
python3 scripts/check_reset_sim.py $(LOGS)/$(2).sim.log > $(LOGS)/$(2).log; \
status=$$?; cat $(LOGS)/$(2).log; exit $$status
endef

# The macro clock gates in shift, capture, function and memory BIST, as one
# shell command: $(1) netlist, $(2) log path without its extension, $(3)
# plusargs of the bench. The simulation starts from a drawn state of the
# design and has MACRO_GATE_TIMEOUT seconds.
MACRO_GATE_SEED    ?= 1
MACRO_GATE_TIMEOUT ?= 1800

define macro_gate
test -f $(1) || { echo "FAIL check_macro_gate $(1) is missing"; exit 1; }; \
timeout $(MACRO_GATE_TIMEOUT) $(GATE_SIM) $(1) tests/gate/ccc_macro_gate_tb.sv --top ccc_macro_gate_tb \
    $(call SIM_RANDOM_START,$(DESIGN),$(MACRO_GATE_SEED)) $(call SIM_THREADS,1) $(3) > $(2).sim.log 2>&1 \
    || { tail -20 $(2).sim.log; echo "FAIL check_macro_gate the simulation failed or timed out, log in $(2).sim.log"; exit 1; }; \
python3 scripts/check_macro_gate.py $(2).sim.log $(1) > $(2).log; \
status=$$?; cat $(2).log; exit $$status
endef

check-scan-shift: $(GATE_MODELS)
	@mkdir -p $(LOGS)
	@$(call scan_shift,$(GATE_NETLIST),check_scan_shift)

# One link cut in chain 5, and two links swapped between chains 3 and 8.
# Each copy must fail on the chain that was broken.
check-scan-shift-bad: $(GATE_MODELS)
	@mkdir -p $(LOGS) $(CHECK_DIR)
	@for fault in cut:5 swap:3; do \
	    mode=$${fault%%:*}; chain=$${fault##*:}; \
	    python3 tests/cases/scan_bad.py $$mode $(GATE_NETLIST) $(CHAIN_REPORT) $(CHECK_DIR)/scan_$$mode.v || exit 1; \
	    if ( $(call scan_shift,$(CHECK_DIR)/scan_$$mode.v,check_scan_shift_$$mode) ); then \
	        echo "check-scan-shift-bad: the check passed a chain with a link $$mode"; exit 1; \
	    fi; \
	    grep -q "^FAIL scan_shift .*chain $$chain " $(LOGS)/check_scan_shift_$$mode.log || exit 1; \
	done
	@echo "check-scan-shift-bad: failed as expected"

check-reset-sim: $(GATE_MODELS)
	@mkdir -p $(LOGS)
	@$(call reset_sim,$(GATE_NETLIST),check_reset_sim)

# The res_valid flop cut from its reset, and a response flop of the
# register reads
check-reset-sim-bad: $(GATE_MODELS)
	@mkdir -p $(LOGS) $(CHECK_DIR)
	@python3 tests/cases/reset_bad.py $(GATE_NETLIST) $(CHECK_DIR)/reset_bad.v
	@if ( $(call reset_sim,$(CHECK_DIR)/reset_bad.v,check_reset_sim_bad) ); then \
	    echo "check-reset-sim-bad: the check passed a flop without reset"; exit 1; \
	fi
	@grep -q "^FAIL reset_sim .*res_valid" $(LOGS)/check_reset_sim_bad.log
	@python3 tests/cases/reset_bad.py $(GATE_NETLIST) $(CHECK_DIR)/reset_bad_register.v 'u_regs.response_data[0]'
	@if ( $(call reset_sim,$(CHECK_DIR)/reset_bad_register.v,check_reset_sim_bad_register) ); then \
	    echo "check-reset-sim-bad: the check passed a register that reads unknown"; exit 1; \
	fi
	@grep -q "^FAIL reset_sim .*register 038 reads" $(LOGS)/check_reset_sim_bad_register.log
	@echo "check-reset-sim-bad: failed as expected"

check-macro-gate: $(GATE_MODELS)
	@mkdir -p $(LOGS)
	@$(call macro_gate,$(GATE_NETLIST),$(LOGS)/check_macro_gate,)

# The test enable of one macro gate tied low. The check must fail on that
# macro alone, for the edges that shift lost.
MACRO_GATE_BAD := u_mem_array.u_stag_tag1

check-macro-gate-bad: $(GATE_MODELS)
	@mkdir -p $(LOGS) $(CHECK_DIR)
	@python3 tests/cases/macro_gate_bad.py $(GATE_NETLIST) $(CHECK_DIR)/macro_gate_bad.v $(MACRO_GATE_BAD)
	@if ( $(call macro_gate,$(CHECK_DIR)/macro_gate_bad.v,$(LOGS)/check_macro_gate_bad,) ); then \
	    echo "$@: the check passed a bad input"; exit 1; \
	fi
	@grep -q "^FAIL check_macro_gate 1 faults: shift $(MACRO_GATE_BAD)\.g_macro\.u_sram\.u_macro: [0-9]* missing edges" \
	    $(LOGS)/check_macro_gate_bad.log || { echo "$@: not failed on $(MACRO_GATE_BAD) alone"; exit 1; }
	@echo "$@: failed as expected"

check-macro-slack:
	$(call router_check,$(CHECK_INPUTS),check_macro_slack,check_macro_slack)

check-macro-slack-bad:
	$(call router_check_bad,$(CHECK_INPUTS),check_macro_slack,check_macro_slack_bad,macro_slack_bad)

check-slvt:
	$(call router_check,CHECK_DB=$(OUT)/$(CHECK_STAGE).odb,check_slvt,check_slvt)

check-slvt-bad:
	$(call router_check_bad,CHECK_DB=$(OUT)/$(CHECK_STAGE).odb,check_slvt,check_slvt_bad,slvt_bad)

# Setup endpoints under CLASS_SLACK ps by path class, on CLASS_STAGE
CLASS_STAGE ?= 6_final
CLASS_SLACK ?= 60

path-classes:
	@mkdir -p $(REPORTS)/path_classes_$(CLASS_STAGE) $(LOGS)
	@spef=""; if [ -f $(OUT)/$(CLASS_STAGE).spef ]; then spef=$(OUT)/$(CLASS_STAGE).spef; fi; \
	CLASS_DB=$(OUT)/$(CLASS_STAGE).odb CLASS_SPEF=$$spef CLASS_SLACK=$(CLASS_SLACK) \
	    CLASS_IDEAL=$$(case $(CLASS_STAGE) in 2_*|3_*) echo 1 ;; *) echo 0 ;; esac) \
	    CLASS_OUT=$(REPORTS)/path_classes_$(CLASS_STAGE) $(ROUTER_RUN) scripts/path_classes.tcl \
	    > $(LOGS)/path_classes_$(CLASS_STAGE).log 2>&1 || { tail -20 $(LOGS)/path_classes_$(CLASS_STAGE).log; exit 1; }
	@python3 scripts/path_classes.py $(REPORTS)/path_classes_$(CLASS_STAGE)

# Worst slack of each port group, for the integration notes
port-timing:
	@mkdir -p $(LOGS)
	@$(CHECK_INPUTS) $(ROUTER_RUN) scripts/port_timing.tcl > $(LOGS)/port_timing.log 2>&1 \
	    || { tail -20 $(LOGS)/port_timing.log; exit 1; }
	@sed -n '/^group /,$$p' $(LOGS)/port_timing.log | grep -v -E '^(read |\[)'

# Hold endpoints at FF in every mode by class, on the final database of
# HOLD_CLASS_BUILD. The endpoint list goes to HOLD_CLASS_OUT, so a layout
# built elsewhere is only read.
#
# The paths are timed on sign-off's parasitics of the same layout, from
# the sign-off output in HOLD_CLASS_SIGNOFF (a whole run or one of --only
# slack). The flow's own extraction gives the clock less delay at the
# macros, and on it the check read +9.89 ps at a macro write enable that
# sign-off times at +5.69 ps (run r31).
HOLD_CLASS_BUILD   ?= $(OUT)
# ---------------------------------------------------------------------------
# scan_en in the capture mode
# ---------------------------------------------------------------------------
# Every path from scan_en at SS for setup and at FF for hold, on sign-off's
# parasitics of the final layout. The bad input holds scan_en by case
# analysis, which leaves no path to time.
SCAN_EN_BUILD   ?= $(OUT)
SCAN_EN_SIGNOFF ?= $(BUILD)/signoff/$(LEVEL)
SCAN_EN_OUT     ?= $(BUILD)/scan_en_timing

.PHONY: scan-en-timing scan-en-timing-bad
scan-en-timing scan-en-timing-bad: ROUTER_THREADS = 4

scan-en-timing:
	@mkdir -p $(SCAN_EN_OUT)
	@cmp -s $(SCAN_EN_SIGNOFF)/layout/final.def $(SCAN_EN_BUILD)/6_final.def \
	    || { echo "FAIL scan_en_timing $(SCAN_EN_SIGNOFF) timed another layout than $(SCAN_EN_BUILD)/6_final.def"; exit 1; }
	@CHECK_DB=$(SCAN_EN_BUILD)/6_final.odb CHECK_SPEF_DIR=$(SCAN_EN_SIGNOFF)/parasitics SCAN_EN_EXTRA_SDC=$(SCAN_EN_EXTRA_SDC) \
	    RESULT_DIR=$(SCAN_EN_OUT) $(ROUTER_RUN) scripts/scan_en_timing.tcl > $(SCAN_EN_OUT)/scan_en_timing.log 2>&1; \
	status=$$?; grep -E "^(scan_en_timing|PASS|FAIL) " $(SCAN_EN_OUT)/scan_en_timing.log \
	    || { tail -20 $(SCAN_EN_OUT)/scan_en_timing.log; echo "FAIL scan_en_timing the router did not finish"; exit 1; }; \
	exit $$status

scan-en-timing-bad:
	@if $(MAKE) --no-print-directory scan-en-timing SCAN_EN_EXTRA_SDC=tests/cases/scan_en_held.sdc \
	        SCAN_EN_OUT=$(SCAN_EN_OUT)_bad; then \
	    echo "FAIL scan_en_timing passed with scan_en held"; exit 1; fi
	@echo "$@: failed as expected"

HOLD_CLASS_SIGNOFF ?= $(BUILD)/signoff/$(LEVEL)
HOLD_CLASS_OUT     ?= $(BUILD)/hold_classes
HOLD_CLASS_LIST    := $(HOLD_CLASS_OUT)/endpoints.tsv
HOLD_CLASS_BAD     := $(BUILD)/hold_classes_bad

.PHONY: hold-classes hold-classes-bad
hold-classes hold-classes-bad: ROUTER_THREADS = 4

# The sign-off output in $(1) must hold parasitics at FF and the DEF of
# HOLD_CLASS_BUILD as the layout it timed, as one shell command
define hold_class_signoff
test -s $(1)/parasitics/FF.spef || { echo "FAIL hold_classes no sign-off parasitics at FF in $(1)"; exit 1; }; \
test -s $(1)/layout/final.def || { echo "FAIL hold_classes no layout in the sign-off output $(1)"; exit 1; }; \
cmp -s $(1)/layout/final.def $(HOLD_CLASS_BUILD)/6_final.def \
    || { echo "FAIL hold_classes $(1) timed another layout than $(HOLD_CLASS_BUILD)/6_final.def"; exit 1; }
endef

hold-classes:
	@mkdir -p $(HOLD_CLASS_OUT)
	@$(call hold_class_signoff,$(HOLD_CLASS_SIGNOFF))
	@CHECK_DB=$(HOLD_CLASS_BUILD)/6_final.odb CHECK_SPEF=$(HOLD_CLASS_SIGNOFF)/parasitics/FF.spef HOLD_CLASS_LIST=$(HOLD_CLASS_LIST) \
	    RESULT_DIR=$(HOLD_CLASS_OUT) $(ROUTER_RUN) scripts/hold_classes.tcl > $(HOLD_CLASS_OUT)/hold_classes.log 2>&1 \
	    || { grep "^FAIL " $(HOLD_CLASS_OUT)/hold_classes.log || { tail -20 $(HOLD_CLASS_OUT)/hold_classes.log; \
	         echo "FAIL hold_classes the router did not finish, log in $(HOLD_CLASS_OUT)/hold_classes.log"; }; exit 1; }
	@python3 scripts/hold_classes.py $(HOLD_CLASS_LIST) > $(HOLD_CLASS_OUT)/hold_classes.txt; \
	status=$$?; cat $(HOLD_CLASS_OUT)/hold_classes.txt; exit $$status

# Six bad inputs, each of which must fail by its own verdict: copies of
# the endpoint list with a broken line, without the capture mode, and with
# one register endpoint moved onto a clock pin; the router run without
# parasitics; and two copies of the sign-off output, one without its
# parasitics and one whose layout has a cell moved by one database unit.
hold-classes-bad:
	@test -s $(HOLD_CLASS_LIST) || { echo "FAIL hold_classes $(HOLD_CLASS_LIST) is missing, make hold-classes writes it"; exit 1; }
	@rm -rf $(HOLD_CLASS_BAD) && mkdir -p $(HOLD_CLASS_BAD)
	@awk 'NR == 1000 { print "func\tFF\t1.000\tcut"; next } { print }' $(HOLD_CLASS_LIST) > $(HOLD_CLASS_BAD)/broken.tsv
	@grep -v -P "^(capture\t|# paths capture )" $(HOLD_CLASS_LIST) > $(HOLD_CLASS_BAD)/no_capture.tsv
	@awk -F'\t' -v OFS='\t' '!done && $$1 == "func" && $$6 == "D" && $$9 == "QN" { $$6 = "CLK"; done = 1 } { print }' \
	    $(HOLD_CLASS_LIST) > $(HOLD_CLASS_BAD)/clock_pin.tsv
	@for case in "broken:broken.tsv:1000: an endpoint line is not understood" "no_capture:mode capture is missing" \
	             "clock_pin:matches no class"; do \
	    name=$${case%%:*}; verdict=$${case#*:}; \
	    if python3 scripts/hold_classes.py $(HOLD_CLASS_BAD)/$$name.tsv > $(HOLD_CLASS_BAD)/$$name.log 2>&1; then \
	        echo "$@: the summary passed $$name.tsv"; exit 1; \
	    fi; \
	    grep "^FAIL hold_classes .*$$verdict" $(HOLD_CLASS_BAD)/$$name.log || { tail -3 $(HOLD_CLASS_BAD)/$$name.log; exit 1; }; \
	done
	@if CHECK_DB=$(HOLD_CLASS_BUILD)/6_final.odb CHECK_SPEF=$(HOLD_CLASS_BAD)/none.spef HOLD_CLASS_LIST=$(HOLD_CLASS_BAD)/no_spef.tsv \
	    RESULT_DIR=$(HOLD_CLASS_BAD) $(ROUTER_RUN) scripts/hold_classes.tcl > $(HOLD_CLASS_BAD)/no_spef.log 2>&1; then \
	    echo "$@: the router script passed a run without parasitics"; exit 1; \
	fi
	@grep "^FAIL hold_classes no extracted parasitics" $(HOLD_CLASS_BAD)/no_spef.log
	@mkdir -p $(HOLD_CLASS_BAD)/no_parasitics/layout $(HOLD_CLASS_BAD)/moved_cell/layout $(HOLD_CLASS_BAD)/moved_cell/parasitics
	@ln -s $(abspath $(HOLD_CLASS_BUILD))/6_final.def $(HOLD_CLASS_BAD)/no_parasitics/layout/final.def
	@ln -s $(abspath $(HOLD_CLASS_SIGNOFF))/parasitics/FF.spef $(HOLD_CLASS_BAD)/moved_cell/parasitics/FF.spef
	@awk '!done && / PLACED \( / { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 1; done = 1; break } } { print }' \
	    $(HOLD_CLASS_BUILD)/6_final.def > $(HOLD_CLASS_BAD)/moved_cell/layout/final.def
	@for case in "no_parasitics:no sign-off parasitics at FF" "moved_cell:timed another layout"; do \
	    name=$${case%%:*}; verdict=$${case#*:}; \
	    if ( $(call hold_class_signoff,$(HOLD_CLASS_BAD)/$$name) ) > $(HOLD_CLASS_BAD)/$$name.log 2>&1; then \
	        echo "$@: the check took the sign-off output $$name"; exit 1; \
	    fi; \
	    grep "^FAIL hold_classes .*$$verdict" $(HOLD_CLASS_BAD)/$$name.log || { tail -3 $(HOLD_CLASS_BAD)/$$name.log; exit 1; }; \
	done
	@echo "$@: failed as expected"

check-scan-links:
	$(call router_check,$(CHECK_INPUTS),check_scan_links,check_scan_links)

check-scan-links-bad:
	$(call router_check_bad,$(CHECK_INPUTS),check_scan_links,check_scan_links_bad,scan_links_bad)

check-clock-latency:
	$(call router_check,$(CHECK_INPUTS),check_clock_latency,check_clock_latency)

check-clock-latency-bad:
	$(call router_check_bad,$(CHECK_INPUTS),check_clock_latency,check_clock_latency_bad,clock_latency_bad)

# ---------------------------------------------------------------------------
# Checks of the hand-off views
# ---------------------------------------------------------------------------
# The abstract's size and pins against the routed DEF, and M1 to M8 closed
check-views-lef:
	@python3 scripts/check_views_lef.py $(VIEW_DIR)/$(DESIGN).lef $(OUT)/6_final.def

# One pin moved by a track
check-views-lef-bad:
	@mkdir -p $(CHECK_DIR)
	@python3 tests/cases/views_lef_bad.py $(VIEW_DIR)/$(DESIGN).lef $(CHECK_DIR)/lef_bad.lef
	@if python3 scripts/check_views_lef.py $(CHECK_DIR)/lef_bad.lef $(OUT)/6_final.def > $(LOGS)/check_views_lef_bad.log; then \
	    echo "$@: the check passed a bad input"; exit 1; \
	fi
	@grep "^FAIL views_lef .*pin desc_data\[0\] shapes differ" $(LOGS)/check_views_lef_bad.log
	@echo "$@: failed as expected"

# The abstract's outline and pins against the level's frozen pin plan: for
# ccc release 1.0's, whose table scripts/abstract_pins.py wrote from the r12
# views, and for ccc_sq that of its first release. ccc_m14 takes ccc's slot,
# so it is held to ccc's table.
ABSTRACT_PINS_REF_ccc     := runs/abstract_pins_r12.txt
ABSTRACT_PINS_REF_ccc_sq  := runs/abstract_pins_sq.txt
ABSTRACT_PINS_REF_ccc_m14 := runs/abstract_pins_r12.txt
ABSTRACT_PINS_REF        := $(ABSTRACT_PINS_REF_$(LEVEL))

check-abstract-pins:
	@python3 scripts/abstract_pins.py $(VIEW_DIR)/$(DESIGN).lef $(ABSTRACT_PINS_REF)

# One pin moved by a track
check-abstract-pins-bad:
	@mkdir -p $(CHECK_DIR) $(LOGS)
	@python3 tests/cases/views_lef_bad.py $(VIEW_DIR)/$(DESIGN).lef $(CHECK_DIR)/abstract_pins_bad.lef
	@if python3 scripts/abstract_pins.py $(CHECK_DIR)/abstract_pins_bad.lef $(ABSTRACT_PINS_REF) > $(LOGS)/check_abstract_pins_bad.log; then \
	    echo "$@: the check passed a bad input"; exit 1; \
	fi
	@grep "^FAIL abstract_pins " $(LOGS)/check_abstract_pins_bad.log
	@echo "$@: failed as expected"

# Each mode's SDC read alone against the views' netlist, as one shell
# command: $(1) SDC, $(2) log name. A warning while it is read fails it.
define views_sdc
$(ROUTER_RUN) scripts/check_views_sdc.tcl > $(LOGS)/$(2).log 2>&1; status=$$?; \
if awk '/^reading /{on=1} on' $(LOGS)/$(2).log | grep -E '^\[(WARNING|ERROR)'; then status=1; fi; \
grep -E '^(PASS|FAIL) ' $(LOGS)/$(2).log || { tail -5 $(LOGS)/$(2).log; echo "FAIL views_sdc $(1) did not finish"; }; \
exit $$status
endef

check-views-sdc:
	@mkdir -p $(LOGS)
	@status=0; for mode in $(VIEW_MODES); do \
	    ( CHECK_SDC=$(VIEW_DIR)/$(DESIGN)_$$mode.sdc CHECK_VIEWS=$(VIEW_DIR) $(call views_sdc,$$mode,check_views_sdc_$$mode) ) || status=1; \
	done; exit $$status

# The functional constraints as written, which set variables and source
# other files
check-views-sdc-bad:
	@mkdir -p $(LOGS)
	@if ( CHECK_SDC=$(SDC_BAD) CHECK_VIEWS=$(VIEW_DIR) $(call views_sdc,bad,check_views_sdc_bad) ) > /dev/null; then \
	    echo "$@: the check passed a bad input"; exit 1; \
	fi
	@grep "^FAIL views_sdc .*no constraint command" $(LOGS)/check_views_sdc_bad.log
	@echo "$@: failed as expected"

SDC_BAD := constraints/ccc_func.sdc

# Port slacks of each timing model against flat timing with the same
# parasitics, setup at SS, both at TT and hold at FF, in func and shift:
# $(1) folder of the tables, $(2) model of a mode and corner, $(3) log name
MODEL_RUNS := func:SS func:TT func:FF shift:SS shift:TT shift:FF

define timing_model
mkdir -p $(1) $(LOGS); \
for run in $(MODEL_RUNS); do \
    mode=$${run%%:*}; corner=$${run##*:}; \
    for side in flat model; do \
        CHECK_SIDE=$$side CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_VIEWS=$(VIEW_DIR) CHECK_MODEL=$(2) \
        CHECK_TABLE=$(1)/$${mode}_$${corner}_$$side.txt $(ROUTER_RUN) scripts/check_timing_model.tcl \
            > $(LOGS)/$(3)_$${mode}_$${corner}_$$side.log 2>&1 \
            || { tail -5 $(LOGS)/$(3)_$${mode}_$${corner}_$$side.log; rm -f $(1)/$${mode}_$${corner}_$$side.txt; }; \
    done; \
done; \
python3 scripts/check_timing_model.py $(1) > $(LOGS)/$(3).log; status=$$?; cat $(LOGS)/$(3).log; exit $$status
endef

MODEL_OF = $(VIEW_DIR)/$(DESIGN)_$$([ $$mode = shift ] && echo shift_)$$corner.lib

check-timing-model:
	@$(call timing_model,$(CHECK_DIR)/timing_model,$(MODEL_OF),check_timing_model)

# Two bad inputs at every corner: func models of the layout before
# routing, and shift models of the routed layout without derates on their
# delay arcs. Each must give faults of its own, at TT in setup and hold.
MODEL_BAD_DIR := $(CHECK_DIR)/timing_model_bad
MODEL_OF_BAD   = $(MODEL_BAD_DIR)/$(DESIGN)_$$([ $$mode = shift ] && echo shift_)$$corner.lib

check-timing-model-bad:
	@mkdir -p $(MODEL_BAD_DIR) $(LOGS)
	@for run in $(MODEL_RUNS); do \
	    mode=$${run%%:*}; corner=$${run##*:}; \
	    CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_MODEL=$(MODEL_OF_BAD) \
	        $(ROUTER_RUN) tests/cases/timing_model_bad.tcl > $(LOGS)/timing_model_bad_$${mode}_$$corner.log 2>&1 \
	        || { tail -5 $(LOGS)/timing_model_bad_$${mode}_$$corner.log; exit 1; }; \
	done
	@if ( $(call timing_model,$(MODEL_BAD_DIR),$(MODEL_OF_BAD),check_timing_model_bad) ) > /dev/null; then \
	    echo "$@: the check passed a bad input"; exit 1; \
	fi
	@grep "^FAIL timing_model [0-9]* faults" $(LOGS)/check_timing_model_bad.log
	@for run in "func SS setup" "func TT setup" "func TT hold" "shift SS setup" "shift TT setup" "shift TT hold" "shift FF hold"; do \
	    grep -q "^fault .* at $$run:" $(LOGS)/check_timing_model_bad.log || { echo "$@: no fault at $$run"; exit 1; }; \
	done
	@echo "$@: failed as expected"

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# The test command of the README. Each step stops make on a failure, so
# the closing line is reached only when all of them passed.
# The gate-level mutants add about a minute and a half; their bad input,
# about three more, is left to a run by hand.
CI_STEPS := synthesis-to-placement floorplan-check floorplan-check-bad early-sign-off \
            square-synthesis-to-placement square-floorplan-check square-floorplan-check-bad square-early-sign-off \
            derivative-synthesis-to-placement derivative-floorplan-check derivative-floorplan-check-bad \
            derivative-early-sign-off derivative-equivalence derivative-bench-coverage-mutants \
            own-runs own-mutants own-mutants-bad own-gate-mutants \
            derivative-bist-faults derivative-stream-compare derivative-mutants \
            directed-tests directed-tests-before

# The steps run as CI_JOBS jobs of one make side by side, and every tool
# of a job is held to CI_THREADS threads, so CI takes at most six threads.
# A job prints its output whole when it ends. The make inside a job runs
# its targets one at a time and takes no job slot, so it is given the
# flags without the job server. The function sign-off, the longest job,
# starts first with both flows, and each early sign-off as soon as its
# placement stands. The short jobs wait for both placements, so that they
# never take a slot ahead of an early sign-off.
#
# Jobs that share files are ordered: equivalence reads the placed netlist
# of the ccc_m14 job, and the simulation cell models are written once,
# ahead of the jobs that read them. The checks of the RTL (function,
# equivalence, own runs, directed tests and mutants) run on ccc_m14, and
# the other levels are built through placement and their early sign-off.
CI_JOBS    := 3
CI_THREADS := 2
CI_LEVELS  := ccc ccc_sq ccc_m14
CI_RTL_LEVEL := ccc_m14
CI_FLAGS    = $(filter-out -j% --jobserver-auth=%,$(MAKEFLAGS))
CI_MAKE     = MAKEFLAGS='$(CI_FLAGS)' $(MAKE) --no-print-directory LEVEL=$(1) \
              SYNTH_THREADS=$(CI_THREADS) ROUTER_THREADS=$(CI_THREADS) EQUIV_THREADS=$(CI_THREADS)
CI_SIGNOFF  = signoff run signoff/$(1).toml -j $(CI_THREADS)

.PHONY: $(addprefix ci-flow-,$(CI_LEVELS)) $(addprefix ci-early-,$(CI_LEVELS)) \
        ci-equiv ci-function ci-sim-models ci-own ci-gate-mutants ci-derivative ci-directed

ci:
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=recurse \
	    ci-function $(addprefix ci-early-,$(CI_LEVELS)) ci-equiv ci-own ci-gate-mutants ci-derivative ci-directed
	@echo "ci steps: $(CI_STEPS)"
	@echo "$(words $(CI_STEPS)) passed, 0 failed"

$(addprefix ci-flow-,$(CI_LEVELS)): ci-flow-%:
	@$(call CI_MAKE,$*) $(BUILD)/$*/3_place.odb check-floorplan check-floorplan-bad

$(addprefix ci-early-,$(CI_LEVELS)): ci-early-%: ci-flow-%
	$(call CI_SIGNOFF,$*) --early $(BUILD)/$*/3_place.def

ci-equiv: ci-flow-$(CI_RTL_LEVEL) | $(addprefix ci-flow-,$(CI_LEVELS))
	@$(call CI_MAKE,$(CI_RTL_LEVEL)) equiv

ci-function:
	$(call CI_SIGNOFF,$(CI_RTL_LEVEL)) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(CI_RTL_LEVEL).function

ci-sim-models: | $(addprefix ci-flow-,$(CI_LEVELS))
	@$(call CI_MAKE,$(CI_RTL_LEVEL)) $(subst $(OUT)/,$(BUILD)/$(CI_RTL_LEVEL)/,$(GATE_MODELS))

ci-own: ci-sim-models
	@$(call CI_MAKE,$(CI_RTL_LEVEL)) own-runs mutants-own mutants-own-bad

ci-gate-mutants: ci-sim-models
	@$(call CI_MAKE,$(CI_RTL_LEVEL)) mutants-own-gate

# The derivative's own bench targets, each with its bad input
ci-derivative: ci-sim-models
	@$(call CI_MAKE,$(CI_RTL_LEVEL)) BENCH_JOBS=$(CI_THREADS) bist-faults bist-faults-bad \
	    stream-compare stream-compare-bad mutants-m14 mutants-m14-bad

# The directed tests on rtl/, and on the release 1.6 RTL where each fails
ci-directed: ci-sim-models
	@$(call CI_MAKE,$(CI_RTL_LEVEL)) DIRECTED_JOBS=$(CI_THREADS) directed directed-before

# ---------------------------------------------------------------------------
# Mutants of chosen lines
# ---------------------------------------------------------------------------
# Sign-off draws its mutants over the whole RTL, so the lines that a
# release changes get mutants of their own: each patch in tests/cases/mutants
# is applied to its own copy of rtl/ and tb/, and one of the runs that the
# patch names on its "runs:" line must fail on it.
OWN_MUTANTS    ?= $(sort $(wildcard tests/cases/mutants/*.patch))
OWN_MUTANT_DIR := $(BUILD)/mutants
BENCH_SOURCES  := $(RTL) $(BENCH)

# Own runs: cases of the specification that no run of the testbench
# reaches, driven through the testbench's own tasks from a module around
# it (tests/own/ccc_own_tb.sv). A run word own_NAME names one; each is
# given the plusargs below and the testbench's verdict.
OWN_BENCH      := tests/own/ccc_own_tb.sv
OWN_BENCH_TOP  := ccc_own_tb
OWN_RUN_NAMES  := credit_gaps inval_take
OWN_RUN_ARGS_credit_gaps := +own=credit_gaps +test=workload +seed=1
OWN_RUN_ARGS_inval_take  := +own=inval_take +test=stag +seed=1
OWN_RUN_DIR    := $(BUILD)/own_runs

# One bench run on a copy of the sources, as one shell command: $(1) the
# copy, $(2) the run word (a testbench run, own_NAME, or directed_NAME for a
# directed test of tests/directed with its listed plusargs), $(3) log. The
# log must close on the bench's verdict.
OWN_SIM = $(SIM_RUN) $(call SIM_THREADS,1) $(call SIM_DEFINES,$(BENCH_DEFINES)) $(addprefix $(SIM_LIBRARY) ,$(CELL_MODELS)) $(MODELS)

define copy_bench
case "$(2)" in \
    own_*) own=$$(echo "$(2)" | sed 's/^own_//'); \
        args=""; $(foreach n,$(OWN_RUN_NAMES),[ "$$own" = $(n) ] && args="$(OWN_RUN_ARGS_$(n))";) \
        [ -n "$$args" ] || { echo "FAIL no own run $$own"; exit 1; }; \
        $(OWN_SIM) $(addprefix $(1)/,$(BENCH_SOURCES)) $(OWN_BENCH) \
            --top $(OWN_BENCH_TOP) $$args > $(3) 2>&1 ;; \
    directed_*) directed=$$(echo "$(2)" | sed 's/^directed_//'); \
        grep -q "^$$directed " $(DIRECTED_LIST) || { echo "FAIL no directed test $$directed"; exit 1; }; \
        $(OWN_SIM) $(addprefix $(1)/,$(BENCH_SOURCES)) tests/directed/$$directed.sv --top $$directed \
            $$(awk -v n=$$directed '$$1 == n { $$1 = ""; print }' $(DIRECTED_LIST)) > $(3) 2>&1 ;; \
    *) $(OWN_SIM) $(addprefix $(1)/,$(BENCH_SOURCES)) \
            --top $(BENCH_TOP) +test=$(2) +seed=1 > $(3) 2>&1 ;; \
esac; \
case "$$(tail -1 $(3))" in "BENCH PASS"|"BENCH FAIL") ;; \
    *) tail -5 $(3); echo "FAIL the run $(2) in $(1) did not finish"; exit 1 ;; esac
endef

.PHONY: own-runs

# Every own run on the unchanged sources must pass.
own-runs: $(CELL_MODELS)
	@rm -rf $(OWN_RUN_DIR) && mkdir -p $(OWN_RUN_DIR)
	@for name in $(OWN_RUN_NAMES); do \
	    $(call copy_bench,.,own_$$name,$(OWN_RUN_DIR)/$$name.log); \
	    grep "^own \|^OWN " $(OWN_RUN_DIR)/$$name.log; \
	    [ "$$(tail -1 $(OWN_RUN_DIR)/$$name.log)" = "BENCH PASS" ] \
	        || { grep -m5 "ERROR\|OWN FAIL" $(OWN_RUN_DIR)/$$name.log; echo "FAIL own_runs $$name"; exit 1; }; \
	done
	@echo "PASS own_runs $(words $(OWN_RUN_NAMES)) of $(words $(OWN_RUN_NAMES)) passed"

.PHONY: mutants-own mutants-own-bad

mutants-own: $(CELL_MODELS)
	@test -n "$(OWN_MUTANTS)" || { echo "FAIL own_mutants no mutant listed"; exit 1; }
	@rm -rf $(OWN_MUTANT_DIR)
	@survivors=""; \
	for mutant in $(OWN_MUTANTS); do \
	    name=$$(basename $$mutant .patch); \
	    dir=$(OWN_MUTANT_DIR)/$$name; \
	    mkdir -p $$dir; \
	    cp -r rtl tb $$dir/; \
	    patch -s -p1 -d $$dir --no-backup-if-mismatch < $$mutant \
	        || { echo "FAIL own_mutants $$name does not apply"; exit 1; }; \
	    ! diff -rq rtl $$dir/rtl > /dev/null || { echo "FAIL own_mutants $$name changes nothing"; exit 1; }; \
	    runs=$$(sed -n 's/^runs: *//p' $$mutant); \
	    test -n "$$runs" || { echo "FAIL own_mutants $$name names no run"; exit 1; }; \
	    caught=""; \
	    for run in $$runs; do \
	        $(call copy_bench,$$dir,$$run,$$dir/$$run.log); \
	        [ "$$(tail -1 $$dir/$$run.log)" = "BENCH FAIL" ] && caught="$$caught $$run"; \
	    done; \
	    if [ -n "$$caught" ]; then \
	        echo "own_mutants $$name: caught by$$caught"; \
	    else \
	        echo "own_mutants $$name: survived"; survivors="$$survivors $$name"; \
	    fi; \
	done; \
	if [ -n "$$survivors" ]; then echo "FAIL own_mutants survived:$$survivors"; exit 1; fi; \
	echo "PASS own_mutants $(words $(OWN_MUTANTS)) of $(words $(OWN_MUTANTS)) caught"

# The equivalent mutant alone, which must survive. The caught mutants run
# in make mutants-own already, and the bad input keeps a folder of its own
# so that their logs stay.
mutants-own-bad: $(CELL_MODELS)
	@mkdir -p $(BUILD)
	@if $(MAKE) --no-print-directory mutants-own OWN_MUTANT_DIR=$(BUILD)/mutants_bad \
	    OWN_MUTANTS=tests/cases/mutant_equivalent.patch > $(BUILD)/mutants_own_bad.log 2>&1; then \
	    echo "$@: the check passed a bad input"; exit 1; \
	fi
	@grep "^FAIL own_mutants survived: mutant_equivalent$$" $(BUILD)/mutants_own_bad.log
	@echo "$@: failed as expected"

# ---------------------------------------------------------------------------
# Mutants seen at gate level
# ---------------------------------------------------------------------------
# Some mutants pass every bench run and differ only in a mode that the bench
# never enters, such as scan shift. Each patch in tests/cases/mutants_gate is
# applied to its own copy of rtl/, the copy is synthesized as 1_synth is,
# and the macro gate check must fail on its netlist by its own verdict. The
# unchanged RTL is synthesized and checked in the same way, and must pass,
# so that a check that fails on every netlist is caught. The netlists have
# no scan chains, so the bench's shift runs their logic with every clock
# gate open. BIST is judged for its first OWN_GATE_BIST_WINDOW cycles.
OWN_GATE_MUTANTS     ?= $(sort $(wildcard tests/cases/mutants_gate/*.patch))
OWN_GATE_MUTANT_DIR  := $(BUILD)/mutants_gate
OWN_GATE_JOBS        ?= 2
OWN_GATE_BIST_WINDOW ?= 1500
OWN_GATE_NAMES        = reference $(notdir $(basename $(OWN_GATE_MUTANTS)))

.PHONY: mutants-own-gate mutants-own-gate-bad

# The copy in the folder of a verdict is synthesized with SYNTH_THREADS
# shared among the jobs, then checked. The verdict file holds the check's
# exit status; a synthesis that fails stops the target.
$(OWN_GATE_MUTANT_DIR)/%/verdict: $(GATE_MODELS)
	@$(call SYNTH_DEFINE,$(DEFINES)) $(SYNTH_RUN) $(@D)/1_synth.v $(@D)/synth_stages $(@D)/reports \
	    $$(( ($(SYNTH_THREADS) + $(OWN_GATE_JOBS) - 1) / $(OWN_GATE_JOBS) )) $(addprefix $(@D)/,$(RTL)) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; echo "FAIL own_gate_mutants synthesis of $* failed"; exit 1; }
	@( $(call macro_gate,$(@D)/1_synth.v,$(@D)/macro_gate,+mbist_window=$(OWN_GATE_BIST_WINDOW)) ) > $(@D)/check.log 2>&1; \
	echo $$? > $@

mutants-own-gate: $(GATE_MODELS)
	@test -n "$(OWN_GATE_MUTANTS)" || { echo "FAIL own_gate_mutants no mutant listed"; exit 1; }
	@rm -rf $(OWN_GATE_MUTANT_DIR)
	@for mutant in reference $(OWN_GATE_MUTANTS); do \
	    name=$$(basename $$mutant .patch); \
	    dir=$(OWN_GATE_MUTANT_DIR)/$$name; \
	    mkdir -p $$dir; \
	    cp -r rtl $$dir/; \
	    [ $$mutant = reference ] && continue; \
	    patch -s -p1 -d $$dir --no-backup-if-mismatch < $$mutant \
	        || { echo "FAIL own_gate_mutants $$name does not apply"; exit 1; }; \
	    ! diff -rq rtl $$dir/rtl > /dev/null || { echo "FAIL own_gate_mutants $$name changes nothing"; exit 1; }; \
	done
	@echo "own_gate_mutants: synthesis and macro gate check of $(OWN_GATE_NAMES), logs in $(OWN_GATE_MUTANT_DIR)"
	@$(MAKE) --no-print-directory -j $(OWN_GATE_JOBS) $(addprefix $(OWN_GATE_MUTANT_DIR)/,$(addsuffix /verdict,$(OWN_GATE_NAMES)))
	@log=$(OWN_GATE_MUTANT_DIR)/reference/check.log; \
	if [ "$$(cat $(OWN_GATE_MUTANT_DIR)/reference/verdict)" != 0 ] || ! grep -q "^PASS check_macro_gate " $$log; then \
	    tail -1 $$log; echo "FAIL own_gate_mutants the check fails on the unchanged RTL"; exit 1; \
	fi; \
	echo "own_gate_mutants reference: $$(tail -1 $$log)"
	@survivors=""; \
	for name in $(notdir $(basename $(OWN_GATE_MUTANTS))); do \
	    log=$(OWN_GATE_MUTANT_DIR)/$$name/check.log; \
	    if [ "$$(cat $(OWN_GATE_MUTANT_DIR)/$$name/verdict)" != 0 ] && grep -q "^FAIL check_macro_gate [0-9]* faults: " $$log; then \
	        echo "own_gate_mutants $$name: caught by check_macro_gate, $$(grep -o '[0-9]* faults: [^;]*' $$log)"; \
	    elif [ "$$(cat $(OWN_GATE_MUTANT_DIR)/$$name/verdict)" != 0 ]; then \
	        tail -3 $$log; echo "FAIL own_gate_mutants $$name: the check gave no verdict"; exit 1; \
	    else \
	        echo "own_gate_mutants $$name: survived"; survivors="$$survivors $$name"; \
	    fi; \
	done; \
	if [ -n "$$survivors" ]; then echo "FAIL own_gate_mutants survived:$$survivors"; exit 1; fi; \
	echo "PASS own_gate_mutants $(words $(OWN_GATE_MUTANTS)) of $(words $(OWN_GATE_MUTANTS)) caught, the unchanged RTL passed"

# Two bad inputs: an equivalent mutant, which must survive, and a BIST
# window shorter than the check accepts, on which the unchanged RTL fails
mutants-own-gate-bad:
	@mkdir -p $(BUILD)
	@if $(MAKE) --no-print-directory mutants-own-gate \
	    OWN_GATE_MUTANTS=tests/cases/mutant_gate_equivalent.patch > $(BUILD)/mutants_own_gate_bad.log 2>&1; then \
	    echo "$@: the check passed an equivalent mutant"; exit 1; \
	fi
	@grep "^FAIL own_gate_mutants survived: mutant_gate_equivalent$$" $(BUILD)/mutants_own_gate_bad.log
	@if $(MAKE) --no-print-directory mutants-own-gate \
	    OWN_GATE_BIST_WINDOW=500 > $(BUILD)/mutants_own_gate_short.log 2>&1; then \
	    echo "$@: the check passed a BIST window that it does not accept"; exit 1; \
	fi
	@grep "^FAIL own_gate_mutants the check fails on the unchanged RTL$$" $(BUILD)/mutants_own_gate_short.log
	@echo "$@: failed as expected"

# ---------------------------------------------------------------------------
# Power with the macro gates held open
# ---------------------------------------------------------------------------
# Level ccc with every macro gate enable tied to 1, which is equivalent in
# function, built through the whole flow and measured as the release is.
# The RTL and the bench are copied, and the design list is rewritten to
# point into the copy, so the variant gets stamps of its own.
GATES_OPEN_DIR   := $(BUILD)/gates_open
GATES_OPEN_OUT   := $(BUILD)/ccc_gates_open
GATES_OPEN_PATCH := tests/cases/gates_open_power.patch

.PHONY: gates-open-power

gates-open-power:
	@rm -rf $(GATES_OPEN_DIR)
	@mkdir -p $(GATES_OPEN_DIR)/src
	@cp -r rtl tb $(GATES_OPEN_DIR)/src/
	@patch -s -p1 --forward -d $(GATES_OPEN_DIR)/src --no-backup-if-mismatch < $(GATES_OPEN_PATCH) \
	    || { echo "FAIL gates_open $(GATES_OPEN_PATCH) does not apply"; exit 1; }
	@sed -E 's#"(rtl|tb)/#"$(GATES_OPEN_DIR)/src/\1/#' design_ccc.json > $(GATES_OPEN_DIR)/design.json
	$(MAKE) --no-print-directory finish OUT=$(GATES_OPEN_OUT) DESIGN_LIST=$(GATES_OPEN_DIR)/design.json
	signoff run signoff/ccc_gates_open.toml --only power --out $(BUILD)/signoff/ccc_gates_open

# ---------------------------------------------------------------------------
# Floorplan study of ccc_m14
# ---------------------------------------------------------------------------
# Each macro plan of flow/levels/ccc_m14 is built to 6_final, the level's
# own plan in build/ccc_m14 and the others in build/m14_PLAN, and judged
# by the floorplan check, the macro paths by pin group and the port paths
# on its extracted parasitics. One table and one picture of the placements
# follow, in the order of STUDY_PLANS.
STUDY_PLANS   := north_block north_block_ctx_west south_row north_block_read_down
STUDY_DEFAULT := $(shell sed -n 's/^set macro_plan *//p' flow/levels/ccc_m14/settings.tcl)
STUDY_OUT      = $(if $(filter $(1),$(STUDY_DEFAULT)),$(BUILD)/ccc_m14,$(BUILD)/m14_$(1))

.PHONY: plan-study

plan-study:
	@for plan in $(STUDY_PLANS); do \
	    out=$$(case $$plan in $(STUDY_DEFAULT)) echo $(BUILD)/ccc_m14;; *) echo $(BUILD)/m14_$$plan;; esac); \
	    echo "== plan $$plan in $$out"; \
	    MACRO_PLAN=$$plan $(MAKE) --no-print-directory LEVEL=ccc_m14 OUT=$$out finish > $(BUILD)/plan_$$plan.log 2>&1 \
	        || { tail -20 $(BUILD)/plan_$$plan.log; exit 1; }; \
	    for target in check-floorplan check-macro-slack port-timing picture; do \
	        MACRO_PLAN=$$plan $(MAKE) --no-print-directory LEVEL=ccc_m14 OUT=$$out $$target >> $(BUILD)/plan_$$plan.log 2>&1; \
	    done; \
	    test -s $$out/3_place.png || { echo "plan-study: no picture of $$plan"; exit 1; }; \
	done
	@python3 scripts/plan_study.py $(foreach plan,$(STUDY_PLANS),$(plan)=$(call STUDY_OUT,$(plan))) > $(BUILD)/plan_study.txt
	@magick \( $(call STUDY_OUT,$(word 1,$(STUDY_PLANS)))/3_place.png $(call STUDY_OUT,$(word 2,$(STUDY_PLANS)))/3_place.png +append \) \
	    \( $(call STUDY_OUT,$(word 3,$(STUDY_PLANS)))/3_place.png $(call STUDY_OUT,$(word 4,$(STUDY_PLANS)))/3_place.png +append \) \
	    -append -resize 50% -dither None -colors 64 PNG8:$(BUILD)/ccc_m14_floorplan_study.png
	@cat $(BUILD)/plan_study.txt
	@echo "plan-study: table in $(BUILD)/plan_study.txt, picture $(BUILD)/ccc_m14_floorplan_study.png"

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# SIGNOFF_FLAGS=--record writes runs/signoff.csv from a whole run, and
# SIGNOFF_FLAGS=--release applies the release bars against that record.
# The two flags are never given together.
SIGNOFF_FLAGS ?=

# Every level in turn, or the one that LEVEL names on the command line
LEVELS     := ccc ccc_sq ccc_m14
ifeq ($(origin LEVEL),command line)
SIGNOFF_LEVELS := $(LEVEL)
else
SIGNOFF_LEVELS := $(LEVELS)
endif

signoff:
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	    echo "== sign-off of $$level"; \
	    $(MAKE) --no-print-directory signoff-level LEVEL=$$level || status=1; \
	done; \
	exit $$status

# The project's checks run first. One that fails stays listed in
# $(REPORTS)/checks.log, and sign-off still runs, so that a known miss hides
# nothing else; the target then fails. The clock pins and the scan_en paths
# of the capture mode are timed last, on sign-off's parasitics. ccc_m14's frozen table compares it with ccc's
# released layout, which is built first.
SIGNOFF_NEEDS_ccc_m14 := ccc

signoff-level: finish views check-floorplan
	@for level in $(SIGNOFF_NEEDS_$(LEVEL)); do \
	    $(MAKE) --no-print-directory finish LEVEL=$$level || exit 1; \
	done
	@status=0; \
	$(MAKE) --no-print-directory checks > $(REPORTS)/checks.log 2>&1 || status=1; \
	grep -E "^(== |PASS |FAIL |CHECKS )|failed as expected" $(REPORTS)/checks.log; \
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-clock-pins check-clock-pins-bad || status=1; \
	$(MAKE) --no-print-directory scan-en-timing scan-en-timing-bad || status=1; \
	exit $$status

# Power and static drop in memory BIST, on the layout already in $(OUT)
signoff-mbist-power:
	signoff run signoff/$(LEVEL)_mbist_power.toml --only power,ir --out $(BUILD)/signoff/$(LEVEL)_mbist_power

clean:
	rm -rf $(OUT)

FORCE:

include tests/bench.mk
include tests/directed.mk
