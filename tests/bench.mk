# ===========================================================================
# bench.mk : testbench runs of both context data organizations
# ===========================================================================

.PHONY: sim-64 bist-faults bist-faults-bad stream-compare stream-compare-bad \
        mutants-m14 mutants-m14-bad mutant-m14-one

BENCH_JOBS ?= 3
BENCH_SIM   = $(SIM_RUN) $(call SIM_THREADS,1) $(addprefix $(SIM_LIBRARY) ,$(CELL_MODELS)) $(MODELS)

# One bench run as one shell command: $(1) the folder of a copy of rtl/ and
# tb/ with a closing slash, or nothing for the sources, $(2) the context data
# width, $(3) plusargs, $(4) log
define bench_run
$(BENCH_SIM) $(call SIM_DEFINES,$(filter-out CCC_CTX_DATA_BITS=%,$(BENCH_DEFINES)) CCC_CTX_DATA_BITS=$(2)) \
    $(addprefix $(1),$(RTL) $(BENCH)) --top $(BENCH_TOP) $(3) > $(4) 2>&1
endef

# Plusargs of run $(1) of the design list. The 64-bit organization has no
# 256x128 macro, and its 256x64 plusarg already puts the same cell into both
# words of every way, so the 256x128 plusarg is dropped there.
BENCH_RUN_COUNT := $(shell python3 -c 'import json; print(len(json.load(open("$(DESIGN_LIST)"))["bench"]["plusargs"]))')
bench_plusargs   = $$(python3 -c 'import json, sys; print(json.load(open("$(DESIGN_LIST)"))["bench"]["plusargs"][int(sys.argv[1])])' $(1) \
                     | sed -E '$(if $(filter 64,$(2)),s/ *\+fakeram_256x128_stuck=[0-9]+//)')

# ---------------------------------------------------------------------------
# Result streams of both organizations
# ---------------------------------------------------------------------------
# Every run of the design list with 64-bit and with 128-bit context data
# macros. Each must pass, and each pair must print the same result stream
# line: count, hash of the results in the order taken, and hash of results
# and take edges. STREAM_ARGS_64 adds plusargs to the 64-bit side alone.
STREAM_DIR     ?= $(BUILD)/stream
STREAM_RUNS    ?= $(shell seq 0 $$(( $(BENCH_RUN_COUNT) - 1 )))
STREAM_ARGS_64 ?=

$(STREAM_DIR)/64/run%.log: $(CELL_MODELS)
	@mkdir -p $(@D)
	@$(call bench_run,,64,$(call bench_plusargs,$*,64) $(STREAM_ARGS_64),$@) || true

$(STREAM_DIR)/128/run%.log: $(CELL_MODELS)
	@mkdir -p $(@D)
	@$(call bench_run,,128,$(call bench_plusargs,$*,128),$@) || true

# The runs with 64-bit macros alone
sim-64: $(CELL_MODELS)
	@rm -rf $(STREAM_DIR)/64
	@$(MAKE) --no-print-directory -j $(BENCH_JOBS) $(foreach run,$(STREAM_RUNS),$(STREAM_DIR)/64/run$(run).log)
	@failed=""; \
	for run in $(STREAM_RUNS); do \
	    last=$$(tail -1 $(STREAM_DIR)/64/run$$run.log 2>/dev/null); \
	    echo "sim-64 $(call bench_plusargs,$$run,64): $$last"; \
	    [ "$$last" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	[ -z "$$failed" ] || { echo "FAIL sim_64 runs:$$failed"; exit 1; }; \
	echo "PASS sim_64 $(words $(STREAM_RUNS)) of $(words $(STREAM_RUNS)) runs"

stream-compare: $(CELL_MODELS)
	@rm -rf $(STREAM_DIR)
	@$(MAKE) --no-print-directory -j $(BENCH_JOBS) \
	    $(foreach run,$(STREAM_RUNS),$(STREAM_DIR)/64/run$(run).log $(STREAM_DIR)/128/run$(run).log)
	@failed=""; \
	for run in $(STREAM_RUNS); do \
	    narrow=$(STREAM_DIR)/64/run$$run.log; \
	    wide=$(STREAM_DIR)/128/run$$run.log; \
	    args="$(call bench_plusargs,$$run,128)"; \
	    if [ "$$(tail -1 $$narrow 2>/dev/null)" != "BENCH PASS" ] || [ "$$(tail -1 $$wide 2>/dev/null)" != "BENCH PASS" ]; then \
	        echo "stream_compare $$args: 64 $$(tail -1 $$narrow 2>/dev/null), 128 $$(tail -1 $$wide 2>/dev/null)"; \
	        failed="$$failed $$run"; continue; \
	    fi; \
	    a=$$(grep "^RESULT STREAM " $$narrow); \
	    b=$$(grep "^RESULT STREAM " $$wide); \
	    if [ -z "$$a" ] || [ "$$a" != "$$b" ]; then \
	        echo "stream_compare $$args: streams differ"; echo "  64:  $$a"; echo "  128: $$b"; \
	        failed="$$failed $$run"; \
	    else \
	        echo "stream_compare $$args: equal, $$(echo $$a | sed 's/^RESULT STREAM //')"; \
	    fi; \
	done; \
	[ -z "$$failed" ] || { echo "FAIL stream_compare runs:$$failed"; exit 1; }; \
	echo "PASS stream_compare $(words $(STREAM_RUNS)) of $(words $(STREAM_RUNS)) runs give equal streams"

# The first run with another seed on the 64-bit side, which must differ
stream-compare-bad:
	@mkdir -p $(BUILD)
	@if $(MAKE) --no-print-directory stream-compare STREAM_RUNS=0 STREAM_ARGS_64=+seed=2 \
	    STREAM_DIR=$(BUILD)/stream_bad > $(BUILD)/stream_compare_bad.log 2>&1; then \
	    echo "$@: the check passed a bad input"; exit 1; \
	fi
	@grep -q "streams differ" $(BUILD)/stream_compare_bad.log || { tail -5 $(BUILD)/stream_compare_bad.log; exit 1; }
	@grep "^FAIL stream_compare runs: 0$$" $(BUILD)/stream_compare_bad.log
	@echo "$@: failed as expected"

# ---------------------------------------------------------------------------
# A stuck cell in each macro of the derivative alone
# ---------------------------------------------------------------------------
# Each run makes one cell of one macro instance stuck, and BIST of each
# group alone, of every group over APB and from the pin must report it on
# the BIST_FAIL bit that the run names, and on no other. The cell is in
# word 240, which the run's population never uses, so that the function
# sees no corrected error, and in the wide macro it lies in the DDP word.
BIST_FAULT_DIR   ?= $(BUILD)/bist_faults
BIST_FAULT_BITS  ?= 0 1 2 3 4 6 8 10 12 13 14 15 16 17
BIST_FAULT_CLAIM ?=

BIST_FAULT_MACRO_0  := fakeram7_256x32 u_ctx_tag0
BIST_FAULT_MACRO_1  := fakeram7_256x32 u_ctx_tag1
BIST_FAULT_MACRO_2  := fakeram7_256x32 u_ctx_tag2
BIST_FAULT_MACRO_3  := fakeram7_256x32 u_ctx_tag3
BIST_FAULT_MACRO_4  := fakeram_256x128 u_ctx_data0
BIST_FAULT_MACRO_6  := fakeram_256x128 u_ctx_data1
BIST_FAULT_MACRO_8  := fakeram_256x128 u_ctx_data2
BIST_FAULT_MACRO_10 := fakeram_256x128 u_ctx_data3
BIST_FAULT_MACRO_12 := fakeram7_256x32 u_stag_tag0
BIST_FAULT_MACRO_13 := fakeram7_256x32 u_stag_tag1
BIST_FAULT_MACRO_14 := fakeram_256x64  u_stag_data0
BIST_FAULT_MACRO_15 := fakeram_256x64  u_stag_data1
BIST_FAULT_MACRO_16 := fakeram_256x64  u_stag_data2
BIST_FAULT_MACRO_17 := fakeram_256x64  u_stag_data3

BIST_FAULT_CELL_fakeram7_256x32 := 7700
BIST_FAULT_CELL_fakeram_256x64  := 15400
BIST_FAULT_CELL_fakeram_256x128 := 30820

bist_fault_master = $(word 1,$(BIST_FAULT_MACRO_$(1)))
bist_fault_args   = +test=bist_fault +seed=1 +$(call bist_fault_master,$(1))_stuck=$(BIST_FAULT_CELL_$(call bist_fault_master,$(1))) \
                    +fakeram_stuck_value=1 +fakeram_stuck_instance=$(word 2,$(BIST_FAULT_MACRO_$(1))).g_macro \
                    +bist_fail_bit=$(or $(BIST_FAULT_CLAIM),$(1))

$(BIST_FAULT_DIR)/bit%.log: $(CELL_MODELS)
	@mkdir -p $(@D)
	@$(call bench_run,,128,$(call bist_fault_args,$*),$@) || true

bist-faults: $(CELL_MODELS)
	@rm -rf $(BIST_FAULT_DIR)
	@$(MAKE) --no-print-directory -j $(BENCH_JOBS) $(foreach bit,$(BIST_FAULT_BITS),$(BIST_FAULT_DIR)/bit$(bit).log)
	@failed=""; \
	$(foreach bit,$(BIST_FAULT_BITS),last=$$(tail -1 $(BIST_FAULT_DIR)/bit$(bit).log 2>/dev/null); \
	    echo "bist_faults $(word 2,$(BIST_FAULT_MACRO_$(bit))) on bit $(or $(BIST_FAULT_CLAIM),$(bit)): $$last"; \
	    [ "$$last" = "BENCH PASS" ] || failed="$$failed $(bit)";) \
	[ -z "$$failed" ] || { echo "FAIL bist_faults macros of bits:$$failed"; exit 1; }; \
	echo "PASS bist_faults $(words $(BIST_FAULT_BITS)) of $(words $(BIST_FAULT_BITS)) macros seen alone on their own bit"

# Way 1's macro claimed on bit 7, its former DDP bit, which must fail
bist-faults-bad:
	@mkdir -p $(BUILD)
	@if $(MAKE) --no-print-directory bist-faults BIST_FAULT_BITS=6 BIST_FAULT_CLAIM=7 \
	    BIST_FAULT_DIR=$(BUILD)/bist_faults_bad > $(BUILD)/bist_faults_bad.log 2>&1; then \
	    echo "$@: the check passed a bad input"; exit 1; \
	fi
	@grep "^FAIL bist_faults macros of bits: 6$$" $(BUILD)/bist_faults_bad.log || { tail -5 $(BUILD)/bist_faults_bad.log; exit 1; }
	@grep -m1 "ERROR" $(BUILD)/bist_faults_bad/bit6.log
	@echo "$@: failed as expected"

# ---------------------------------------------------------------------------
# Mutants of the derivative's lines
# ---------------------------------------------------------------------------
# Each patch in tests/cases/mutants_m14 is applied to its own copy of rtl/
# and tb/, and one of the runs on its "runs:" line, with 128-bit context
# data, must fail on it. Every run that some patch names must first pass on
# an unchanged copy, the reference.
M14_MUTANTS     ?= $(sort $(wildcard tests/cases/mutants_m14/*.patch))
M14_MUTANT_DIR  ?= $(BUILD)/mutants_m14
M14_MUTANT      ?= reference
M14_MUTANT_RUNS ?=

M14_RUN_NAMES        := workload stag ecc_sweep misses_stuck mbist $(addprefix bist_fault_,$(BIST_FAULT_BITS))
M14_RUN_workload     := +test=workload
M14_RUN_stag         := +test=stag +seed=1
M14_RUN_ecc_sweep    := +test=ecc_sweep +seed=1
M14_RUN_misses_stuck := +test=misses +seed=2 +fakeram_256x128_stuck=30817 +fakeram_256x64_stuck=15393 +fakeram_stuck_value=1
M14_RUN_mbist        := +test=mbist +seed=1
$(foreach bit,$(BIST_FAULT_BITS),$(eval M14_RUN_bist_fault_$(bit) = $$(call bist_fault_args,$(bit))))

# One copy and its runs. The runs that failed go to its verdict file.
mutant-m14-one: $(CELL_MODELS)
	@name=$$(basename $(M14_MUTANT) .patch); \
	dir=$(M14_MUTANT_DIR)/$$name; \
	rm -rf $$dir && mkdir -p $$dir && cp -r rtl tb $$dir/; \
	if [ "$(M14_MUTANT)" = reference ]; then \
	    runs="$(M14_MUTANT_RUNS)"; \
	else \
	    patch -s -p1 -d $$dir --no-backup-if-mismatch < $(M14_MUTANT) \
	        || { echo "FAIL m14_mutants $$name does not apply"; exit 1; }; \
	    ! diff -rq rtl $$dir/rtl > /dev/null || { echo "FAIL m14_mutants $$name changes nothing"; exit 1; }; \
	    runs=$$(sed -n 's/^runs: *//p' $(M14_MUTANT)); \
	fi; \
	test -n "$$runs" || { echo "FAIL m14_mutants $$name names no run"; exit 1; }; \
	failed=""; \
	for run in $$runs; do \
	    args=""; \
	    $(foreach name,$(M14_RUN_NAMES),[ "$$run" = $(name) ] && args="$(M14_RUN_$(name))";) \
	    [ -n "$$args" ] || { echo "FAIL m14_mutants no run $$run"; exit 1; }; \
	    $(call bench_run,$$dir/,128,$$args,$$dir/$$run.log); \
	    case "$$(tail -1 $$dir/$$run.log)" in \
	        "BENCH PASS") ;; \
	        "BENCH FAIL") failed="$$failed $$run" ;; \
	        *) tail -3 $$dir/$$run.log; echo "FAIL m14_mutants the run $$run of $$name did not finish"; exit 1 ;; \
	    esac; \
	done; \
	echo "$$failed" > $$dir/verdict

mutants-m14: $(CELL_MODELS)
	@test -n "$(M14_MUTANTS)" || { echo "FAIL m14_mutants no mutant listed"; exit 1; }
	@rm -rf $(M14_MUTANT_DIR) && mkdir -p $(M14_MUTANT_DIR)
	@runs=$$(sed -n 's/^runs: *//p' $(M14_MUTANTS) | tr ' ' '\n' | sort -u | xargs echo); \
	echo "m14_mutants: $(words $(M14_MUTANTS)) mutants and the reference, runs: $$runs; logs in $(M14_MUTANT_DIR)"; \
	printf '%s\n' reference $(M14_MUTANTS) | xargs -P $(BENCH_JOBS) -I{} \
	    $(MAKE) --no-print-directory mutant-m14-one M14_MUTANT={} M14_MUTANT_RUNS="$$runs" \
	    || { echo "FAIL m14_mutants a copy did not finish its runs"; exit 1; }
	@failed=$$(cat $(M14_MUTANT_DIR)/reference/verdict 2>/dev/null) || { echo "FAIL m14_mutants the reference has no verdict"; exit 1; }; \
	[ -z "$$failed" ] || { echo "FAIL m14_mutants the unchanged sources fail:$$failed"; exit 1; }; \
	echo "m14_mutants reference: every run passes"
	@survivors=""; \
	for mutant in $(M14_MUTANTS); do \
	    name=$$(basename $$mutant .patch); \
	    test -f $(M14_MUTANT_DIR)/$$name/verdict || { echo "FAIL m14_mutants $$name has no verdict"; exit 1; }; \
	    caught=$$(cat $(M14_MUTANT_DIR)/$$name/verdict); \
	    if [ -n "$$caught" ]; then \
	        echo "m14_mutants $$name: caught by$$caught"; \
	    else \
	        echo "m14_mutants $$name: survived"; survivors="$$survivors $$name"; \
	    fi; \
	done; \
	if [ -n "$$survivors" ]; then echo "FAIL m14_mutants survived:$$survivors"; exit 1; fi; \
	echo "PASS m14_mutants $(words $(M14_MUTANTS)) of $(words $(M14_MUTANTS)) caught"

# An equivalent mutant in place of the list, which must survive
mutants-m14-bad:
	@mkdir -p $(BUILD)
	@if $(MAKE) --no-print-directory mutants-m14 M14_MUTANTS=tests/cases/mutant_m14_equivalent.patch \
	    M14_MUTANT_DIR=$(BUILD)/mutants_m14_bad > $(BUILD)/mutants_m14_bad.log 2>&1; then \
	    echo "$@: the check passed a bad input"; exit 1; \
	fi
	@grep "^FAIL m14_mutants survived: mutant_m14_equivalent$$" $(BUILD)/mutants_m14_bad.log \
	    || { tail -5 $(BUILD)/mutants_m14_bad.log; exit 1; }
	@echo "$@: failed as expected"
