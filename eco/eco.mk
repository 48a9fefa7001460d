# ===========================================================================
# eco.mk : make targets of the release 1.5 ECO
# ===========================================================================
# The release 1.5 ECO targets as the Makefile of commit 81b13a8 holds them.
# They run in a checkout of that commit, with tools/eco.mk, on the released
# databases of ccc and ccc_sq built from the sources of 5332526. No later
# Makefile includes this file.

# The patches in eco/ are applied to a copy of the released sources under
# build/, which eco/design.json names. Both levels take the same patched
# RTL.
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_LIST    := eco/design.json
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

.PHONY: eco-src eco-sim eco-synth eco-views eco-equiv eco-picture eco-checks signoff-eco

$(ECO_DIR)/src.stamp: $(sort $(wildcard $(RELEASED_SRC)/rtl/*.v $(RELEASED_SRC)/tb/*.sv $(RELEASED_SRC)/tb/models/*.v)) $(ECO_PATCHES) FORCE
	@mkdir -p $(ECO_DIR)
	$(stamp)

$(ECO_SRC)/applied: $(ECO_DIR)/src.stamp
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(RELEASED_SRC)/rtl $(RELEASED_SRC)/tb $(ECO_SRC)/
	@for file in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$file || { echo "eco-src: $$file does not apply"; exit 1; }; \
	done
	@cp $(ECO_DIR)/src.stamp $@
	@echo "eco-src: $(ECO_PATCHES) applied in $(ECO_SRC)"

eco-src: $(ECO_SRC)/applied

# Every run of the ECO's design list on the patched RTL
eco-sim: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory sim DESIGN_LIST=$(ECO_LIST) OUT=$(ECO_DIR)/bench

# ---------------------------------------------------------------------------
# Release 1.5: mutants of the changed lines
# ---------------------------------------------------------------------------
# Each patch in eco/mutants is applied to its own copy of $(ECO_SRC), and
# one of the runs on its "runs:" line must fail on it. Every run that some
# patch names must first pass on an unchanged copy, the reference, so that
# a bench that fails on every copy catches nothing. The copies run side by
# side, ECO_MUTANT_JOBS at a time, one simulator thread each.
ECO_MUTANTS         ?= $(sort $(wildcard eco/mutants/*.patch))
ECO_MUTANTS_BAD     := $(sort $(wildcard eco/mutants_bad/*.patch))
ECO_MUTANT_DIR      := $(ECO_DIR)/mutants
ECO_MUTANT_JOBS     ?= 4
ECO_MUTANT          ?= reference
ECO_MUTANT_RUNS     ?=
ECO_BENCH            = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_LIST)"))["bench"]["files"]))')

.PHONY: eco-mutants eco-mutants-bad eco-mutant-one

# The copies take the files of the ECO's design list, which adds ccc_reject.v
eco-mutant-one: BENCH_SOURCES = $(patsubst $(ECO_SRC)/%,%,$(ECO_RTL) $(ECO_BENCH))

# One copy and its runs: the patch ECO_MUTANT, or the reference with the
# runs ECO_MUTANT_RUNS. The runs that failed go to its verdict file.
eco-mutant-one: $(CELL_MODELS)
	@name=$$(basename $(ECO_MUTANT) .patch); \
	dir=$(ECO_MUTANT_DIR)/$$name; \
	rm -rf $$dir && mkdir -p $$dir && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $$dir/; \
	if [ "$(ECO_MUTANT)" = reference ]; then \
	    runs="$(ECO_MUTANT_RUNS)"; \
	else \
	    patch -s -p1 -d $$dir --no-backup-if-mismatch < $(ECO_MUTANT) \
	        || { echo "FAIL eco_mutants $$name does not apply"; exit 1; }; \
	    ! diff -rq $(ECO_SRC)/rtl $$dir/rtl > /dev/null || { echo "FAIL eco_mutants $$name changes nothing"; exit 1; }; \
	    runs=$$(sed -n 's/^runs: *//p' $(ECO_MUTANT)); \
	fi; \
	test -n "$$runs" || { echo "FAIL eco_mutants $$name names no run"; exit 1; }; \
	failed=""; \
	for run in $$runs; do \
	    $(call copy_bench,$$dir,$$run,$$dir/$$run.log); \
	    [ "$$(tail -1 $$dir/$$run.log)" = "BENCH FAIL" ] && failed="$$failed $$run"; \
	done; \
	echo "$$failed" > $$dir/verdict

eco-mutants: $(ECO_SRC)/applied $(CELL_MODELS)
	@test -n "$(ECO_MUTANTS)" || { echo "FAIL eco_mutants no mutant listed"; exit 1; }
	@rm -rf $(ECO_MUTANT_DIR) && mkdir -p $(ECO_MUTANT_DIR)
	@runs=$$(sed -n 's/^runs: *//p' $(ECO_MUTANTS) | tr ' ' '\n' | sort -u | xargs echo); \
	echo "eco_mutants: $(words $(ECO_MUTANTS)) mutants and the reference, runs: $$runs; logs in $(ECO_MUTANT_DIR)"; \
	printf '%s\n' reference $(ECO_MUTANTS) | xargs -P $(ECO_MUTANT_JOBS) -I{} \
	    $(MAKE) --no-print-directory eco-mutant-one ECO_MUTANT={} ECO_MUTANT_RUNS="$$runs" \
	    || { echo "FAIL eco_mutants a copy did not finish its runs"; exit 1; }
	@test -f $(ECO_MUTANT_DIR)/reference/verdict || { echo "FAIL eco_mutants the reference has no verdict"; exit 1; }
	@failed=$$(cat $(ECO_MUTANT_DIR)/reference/verdict); \
	[ -z "$$failed" ] || { echo "FAIL eco_mutants the unchanged sources fail:$$failed"; exit 1; }; \
	echo "eco_mutants reference: every run passes"
	@survivors=""; \
	for mutant in $(ECO_MUTANTS); do \
	    name=$$(basename $$mutant .patch); \
	    test -f $(ECO_MUTANT_DIR)/$$name/verdict || { echo "FAIL eco_mutants $$name has no verdict"; exit 1; }; \
	    caught=$$(cat $(ECO_MUTANT_DIR)/$$name/verdict); \
	    if [ -n "$$caught" ]; then \
	        echo "eco_mutants $$name: caught by$$caught"; \
	    else \
	        echo "eco_mutants $$name: survived"; survivors="$$survivors $$name"; \
	    fi; \
	done; \
	if [ -n "$$survivors" ]; then echo "FAIL eco_mutants survived:$$survivors"; exit 1; fi; \
	echo "PASS eco_mutants $(words $(ECO_MUTANTS)) of $(words $(ECO_MUTANTS)) caught"

# The equivalent mutants of eco/mutants_bad in place of the list, which
# must survive every run that they name
eco-mutants-bad:
	@test -n "$(ECO_MUTANTS_BAD)" || { echo "$@: no equivalent mutant listed"; exit 1; }
	@mkdir -p $(ECO_DIR)
	@if $(MAKE) --no-print-directory eco-mutants ECO_MUTANTS="$(ECO_MUTANTS_BAD)" > $(ECO_DIR)/mutants_bad.log 2>&1; then \
	    echo "$@: the check passed a bad input"; exit 1; \
	fi
	@grep "^FAIL eco_mutants survived: $(notdir $(basename $(ECO_MUTANTS_BAD)))$$" $(ECO_DIR)/mutants_bad.log \
	    || { tail -5 $(ECO_DIR)/mutants_bad.log; exit 1; }
	@echo "$@: failed as expected"

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL and of the new cells
# ---------------------------------------------------------------------------
# The patched RTL's netlist is the reference of the ECO's equivalence. The
# new cells are synthesized apart, from the new module and the hookup of
# eco/ccc_regs_eco.v, so that no released cone is rebuilt.
ECO_RTL   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_LIST)"))["files"]))')
ECO_CELLS := $(ECO_SRC)/rtl/ccc_reject.v $(ECO_SRC)/rtl/ccc_clock_gate.v eco/ccc_regs_eco.v

# The patched sources exist once the patches are applied. The stamps below
# hash them, not the testbench, so that a bench change rebuilds no layout.
$(ECO_SRC)/rtl/%.v: $(ECO_SRC)/applied ;

$(ECO_DIR)/synth.stamp: $(ECO_RTL) tools/synth.tcl tools/tools.mk flow/settings.tcl $(CONSTRAINTS) FORCE
	$(stamp)

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/synth.stamp
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "eco 1_synth: synthesis of the patched RTL, log in $(ECO_DIR)/logs/1_synth.log"
	@rm -rf $(ECO_DIR)/synth_stages
	@$(SYNTH_RUN) $@ $(ECO_DIR)/synth_stages $(ECO_DIR)/reports $(SYNTH_THREADS) $(ECO_RTL) > $(ECO_DIR)/logs/1_synth.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/logs/1_synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(ECO_DIR)/logs/1_synth.log

$(ECO_DIR)/cells.stamp: $(ECO_CELLS) eco/cells_to_tcl.py tools/synth_eco.tcl tools/eco.mk flow/settings.tcl FORCE
	$(stamp)

$(ECO_DIR)/eco_cells.tcl: $(ECO_DIR)/cells.stamp
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "eco cells: synthesis of the new cells, log in $(ECO_DIR)/logs/eco_cells.log"
	@$(SYNTH_ECO_RUN) $(ECO_DIR)/eco_cells.v $(ECO_DIR)/reports $(SYNTH_THREADS) ccc_regs_eco $(ECO_CELLS) \
	    > $(ECO_DIR)/logs/eco_cells.log 2>&1 || { tail -30 $(ECO_DIR)/logs/eco_cells.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(ECO_DIR)/logs/eco_cells.log
	@python3 eco/cells_to_tcl.py $(ECO_DIR)/eco_cells.v $@

eco-synth: $(ECO_DIR)/1_synth.v $(ECO_DIR)/eco_cells.tcl

# ---------------------------------------------------------------------------
# ECO layout of a level
# ---------------------------------------------------------------------------
# Each stage starts from the database of the one before and saves its own,
# from the level's released database to fill, GDS and parasitics.
ECO_OUT    := $(BUILD)/$(LEVEL)_eco
ECO_STAGES := $(ECO_OUT)/eco
ECO_LOGS   := $(ECO_OUT)/logs
ECO_RUN     = ECO_DIR=$(ECO_STAGES) ECO_START=$(OUT)/6_final.odb ECO_SPEF=$(OUT)/6_final.spef RESULT_DIR=$(ECO_OUT) $(ROUTER_RUN)
ECO_COMMON := eco/common.tcl $(SETUP)

define eco_stage
	@mkdir -p $(ECO_STAGES) $(ECO_LOGS) $(ECO_OUT)/reports
	@echo "eco $(1): router, log in $(ECO_LOGS)/$(1).log"
	@$(ECO_RUN) eco/$(2).tcl > $(ECO_LOGS)/$(1).log 2>&1 || { tail -30 $(ECO_LOGS)/$(1).log; exit 1; }
	@grep -E "^eco " $(ECO_LOGS)/$(1).log || true
endef

$(ECO_OUT)/stamps/7_1_patch: $(STAMPS)/6_final $(ECO_DIR)/cells.stamp eco/patch.tcl $(ECO_COMMON) FORCE | $(OUT)/6_final.odb $(ECO_DIR)/eco_cells.tcl
	@mkdir -p $(@D)
	$(stamp)

$(ECO_STAGES)/7_1_patch.odb: $(ECO_OUT)/stamps/7_1_patch
	@rm -rf $(ECO_STAGES)
	@mkdir -p $(ECO_STAGES)
	@cp $(ECO_DIR)/eco_cells.tcl $(ECO_STAGES)/eco_cells.tcl
	$(call eco_stage,7_1_patch,patch)

$(ECO_OUT)/stamps/7_2_place: $(ECO_OUT)/stamps/7_1_patch eco/place.tcl eco/clock_pins.txt $(ECO_COMMON) FORCE | $(ECO_STAGES)/7_1_patch.odb
	$(stamp)

$(ECO_STAGES)/7_2_place.odb: $(ECO_OUT)/stamps/7_2_place
	$(call eco_stage,7_2_place,place)

$(ECO_OUT)/stamps/7_3_scan: $(ECO_OUT)/stamps/7_2_place eco/scan.tcl $(ECO_COMMON) FORCE | $(ECO_STAGES)/7_2_place.odb
	$(stamp)

$(ECO_STAGES)/7_3_scan.odb: $(ECO_OUT)/stamps/7_3_scan
	$(call eco_stage,7_3_scan,scan)

$(ECO_OUT)/stamps/7_4_repair: $(ECO_OUT)/stamps/7_3_scan eco/repair.tcl $(ECO_COMMON) FORCE | $(ECO_STAGES)/7_3_scan.odb
	$(stamp)

$(ECO_STAGES)/7_4_repair.odb: $(ECO_OUT)/stamps/7_4_repair
	$(call eco_stage,7_4_repair,repair)

$(ECO_OUT)/stamps/7_5_route: $(ECO_OUT)/stamps/7_4_repair eco/route.tcl $(ECO_COMMON) FORCE | $(ECO_STAGES)/7_4_repair.odb
	$(stamp)

$(ECO_STAGES)/7_5_route.odb: $(ECO_OUT)/stamps/7_5_route
	$(call eco_stage,7_5_route,route)

$(ECO_OUT)/stamps/7_6_hold: $(ECO_OUT)/stamps/7_5_route eco/hold.tcl $(ECO_COMMON) FORCE | $(ECO_STAGES)/7_5_route.odb
	$(stamp)

$(ECO_STAGES)/7_6_hold.odb: $(ECO_OUT)/stamps/7_6_hold
	$(call eco_stage,7_6_hold,hold)

$(ECO_OUT)/stamps/6_final: $(ECO_OUT)/stamps/7_6_hold eco/finish.tcl flow/gds_merge.py $(ECO_COMMON) FORCE | $(ECO_STAGES)/7_6_hold.odb
	$(stamp)

$(ECO_OUT)/6_final.odb: $(ECO_OUT)/stamps/6_final
	$(call eco_stage,6_final,finish)
	@cat $(ECO_OUT)/reports/6_final_summary.txt

$(ECO_OUT)/6_final.gds: $(ECO_OUT)/6_final.odb
	@echo "eco 6_final: GDS merge"
	@$(PYTHON_EXE) flow/gds_merge.py $(ECO_OUT)/6_final.def $@ > $(ECO_LOGS)/6_gds.log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/6_gds.log; exit 1; }

ifeq ($(ECO_SCRIPT),)
eco: $(ECO_OUT)/6_final.gds $(ECO_DIR)/1_synth.v
else
eco: eco-script
endif

# ---------------------------------------------------------------------------
# ECO views, checks and sign-off
# ---------------------------------------------------------------------------
$(ECO_OUT)/stamps/views: $(ECO_OUT)/stamps/6_final flow/views.tcl flow/model_derates.tcl $(SETUP) FORCE | $(ECO_OUT)/6_final.gds
	$(stamp)

$(ECO_OUT)/views/$(DESIGN).lef: $(ECO_OUT)/stamps/views
	$(call write_views,$(ECO_OUT))

eco-views: $(ECO_OUT)/views/$(DESIGN).lef

# The changed region, zoomed, for the run record
eco-picture: $(ECO_OUT)/6_final.odb
	@rm -rf $(ECO_OUT)/pictures
	@mkdir -p $(ECO_OUT)/pictures
	@QT_QPA_PLATFORM=offscreen RESULT_DIR=$(ECO_OUT) PICTURE_DIR=$(ECO_OUT)/pictures PICTURE_SCRIPT=flow/pictures_eco.tcl \
	    timeout 3600 openroad -gui -no_splash -threads 2 flow/pictures.tcl > $(ECO_OUT)/pictures/eco.log 2>&1; \
	grep -q "^pictures: done" $(ECO_OUT)/pictures/eco.log || { tail -30 $(ECO_OUT)/pictures/eco.log; exit 1; }
	@test -s $(ECO_OUT)/pictures/$(LEVEL)_eco_region.png
	@magick $(ECO_OUT)/pictures/$(LEVEL)_eco_region.png -dither None -colors 128 PNG8:$(ECO_OUT)/pictures/$(LEVEL)_eco_region.png
	@ls -l $(ECO_OUT)/pictures/$(LEVEL)_eco_region.png

# The ECO's final netlist proved equal to the patched RTL
eco-equiv: $(ECO_OUT)/6_final.odb $(ECO_SRC)/applied
	@EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv.sh $(ECO_OUT)/6_final.v $(ECO_OUT)/equiv $(ECO_RTL)

# The project's checks on the ECO database. The bad input of the timing
# model check is written from the tree stage, which an ECO has not, so it
# runs on the released level alone.
eco-checks:
	@$(MAKE) --no-print-directory checks OUT=$(ECO_OUT) \
	    CHECKS_BAD="$(filter-out check-timing-model-bad,$(CHECKS_BAD))"

signoff-eco: eco eco-views
	@status=0; \
	$(MAKE) --no-print-directory eco-checks > $(ECO_OUT)/reports/checks.log 2>&1 || status=1; \
	grep -E "^(== |PASS |FAIL |CHECKS )|failed as expected" $(ECO_OUT)/reports/checks.log; \
	signoff run signoff/$(LEVEL)_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-clock-pins check-clock-pins-bad CLOCK_PIN_BUILD=$(ECO_OUT) \
	    CLOCK_PIN_SIGNOFF=$(BUILD)/signoff/$(LEVEL)-eco || status=1; \
	exit $$status

