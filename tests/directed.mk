# ===========================================================================
# directed.mk : directed tests of the function faults mended in release 1.7
# ===========================================================================
# Each line of tests/directed/runs.txt names one directed test: the module
# tests/directed/NAME.sv (module NAME, the testbench as its instance u_tb)
# and its plusargs. Each runs with both context data organizations.
#
#   make directed         every test on rtl/ must end in BENCH PASS
#   make directed-before  every test on the RTL of DIRECTED_BEFORE, the design
#                         commit of release 1.6, with today's testbench, must
#                         end in BENCH FAIL: each test shows its fault (the
#                         tests of the other faults with the NEXT_FPDU mend)
#   make directed-one DIRECTED_NAME=NAME [DIRECTED_WIDTH=64]
#                         one test on rtl/, log in build/directed/now
.PHONY: directed directed-before directed-one

DIRECTED_LIST   := tests/directed/runs.txt
DIRECTED_BUILD  := $(BUILD)/directed
DIRECTED_BEFORE := 81b13a85d78d9ce890eda610676f71c3da25fe39
DIRECTED_FPDU   := ab64699350afb7725292ba9de9caf0d247da210c
DIRECTED_WIDTHS ?= 64 128
DIRECTED_JOBS   ?= 4
DIRECTED_WIDTH  ?= 128
DIRECTED_NAMES   = $(shell awk '!/^#/ && NF { print $$1 }' $(DIRECTED_LIST))
directed_args    = $$(awk -v n=$(1) '$$1 == n { $$1 = ""; print }' $(DIRECTED_LIST))

# The tests take rtl/ and tb/ through design.json whatever LEVEL names,
# because only that list holds the 256x128 macro wrapper.
directed_list    = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
DIRECTED_RTL    := $(call directed_list,d["files"])
DIRECTED_BENCH  := $(call directed_list,d["bench"]["files"])
DIRECTED_DEFS   := $(call directed_list,d["bench"].get("defines") or [])
DIRECTED_SIM     = $(SIM_RUN) $(call SIM_THREADS,1) $(addprefix $(SIM_LIBRARY) ,$(CELL_MODELS)) $(sort $(wildcard tb/models/*.v))

# $(1) folder of the RTL copy with a closing slash, or nothing, $(2) test,
# $(3) width, $(4) log. The log must close on the bench's verdict.
define directed_run
$(DIRECTED_SIM) $(call SIM_DEFINES,$(filter-out CCC_CTX_DATA_BITS=%,$(DIRECTED_DEFS)) CCC_CTX_DATA_BITS=$(3)) \
    $(addprefix $(1),$(DIRECTED_RTL)) $(DIRECTED_BENCH) tests/directed/$(2).sv --top $(2) $(call directed_args,$(2)) > $(4) 2>&1 || true; \
case "$$(tail -1 $(4))" in "BENCH PASS"|"BENCH FAIL") ;; \
    *) tail -5 $(4); echo "FAIL directed $(2) width $(3) did not finish"; exit 1 ;; esac
endef

$(DIRECTED_BUILD)/now/%.log: $(CELL_MODELS) FORCE
	@mkdir -p $(@D)
	@name=$$(echo $* | sed 's/_w[0-9]*$$//'); width=$$(echo $* | sed 's/.*_w//'); \
	$(call directed_run,,$$name,$$width,$@)

# Every other fault of that RTL also fails the NEXT_FPDU check of each
# result, so the tests of the other faults run on it with the NEXT_FPDU
# mend (commit DIRECTED_FPDU, made on the same RTL) applied, and each then
# fails on its own fault alone.
$(DIRECTED_BUILD)/before/%.log: $(CELL_MODELS) $(DIRECTED_BUILD)/before/commit FORCE
	@mkdir -p $(@D)
	@name=$$(echo $* | sed 's/_w[0-9]*$$//'); width=$$(echo $* | sed 's/.*_w//'); \
	case $$name in fpdu_*) src=src ;; *) src=src_fpdu ;; esac; \
	$(call directed_run,$(DIRECTED_BUILD)/before/$$src/,$$name,$$width,$@)

$(DIRECTED_BUILD)/before/commit:
	@rm -rf $(@D)/src $(@D)/src_fpdu && mkdir -p $(@D)/src $(@D)/src_fpdu
	@git archive $(DIRECTED_BEFORE) rtl | tar -x -C $(@D)/src \
	    || { echo "FAIL directed: no RTL of $(DIRECTED_BEFORE) in this clone"; exit 1; }
	@git archive $(DIRECTED_BEFORE) rtl | tar -x -C $(@D)/src_fpdu
	@git diff $(DIRECTED_BEFORE) $(DIRECTED_FPDU) -- rtl | patch -s -p1 -d $(@D)/src_fpdu --no-backup-if-mismatch \
	    || { echo "FAIL directed: the NEXT_FPDU mend does not apply to $(DIRECTED_BEFORE)"; exit 1; }
	@echo $(DIRECTED_BEFORE) > $@

DIRECTED_LOGS = $(foreach n,$(DIRECTED_NAMES),$(foreach w,$(DIRECTED_WIDTHS),$(DIRECTED_BUILD)/$(1)/$(n)_w$(w).log))

directed: $(CELL_MODELS)
	@test -n "$(DIRECTED_NAMES)" || { echo "FAIL directed: no test listed"; exit 1; }
	@rm -rf $(DIRECTED_BUILD)/now
	@$(MAKE) --no-print-directory -j $(DIRECTED_JOBS) $(call DIRECTED_LOGS,now)
	@failed=""; for log in $(call DIRECTED_LOGS,now); do \
	    echo "directed $$(basename $$log .log): $$(tail -1 $$log)"; \
	    [ "$$(tail -1 $$log)" = "BENCH PASS" ] || { grep -m3 "ERROR\|FAIL" $$log; failed="$$failed $$(basename $$log .log)"; }; \
	done; \
	[ -z "$$failed" ] || { echo "FAIL directed:$$failed"; exit 1; }
	@echo "PASS directed $(words $(call DIRECTED_LOGS,now)) of $(words $(call DIRECTED_LOGS,now)) runs"

directed-before: $(CELL_MODELS)
	@test -n "$(DIRECTED_NAMES)" || { echo "FAIL directed_before: no test listed"; exit 1; }
	@rm -rf $(DIRECTED_BUILD)/before
	@$(MAKE) --no-print-directory -j $(DIRECTED_JOBS) $(call DIRECTED_LOGS,before)
	@passed=""; for log in $(call DIRECTED_LOGS,before); do \
	    echo "directed on $(DIRECTED_BEFORE) $$(basename $$log .log): $$(tail -1 $$log)"; \
	    grep -m1 -E "ERROR|FAIL" $$log | cut -c1-200 | sed 's/^/    first: /'; \
	    [ "$$(tail -1 $$log)" = "BENCH FAIL" ] || passed="$$passed $$(basename $$log .log)"; \
	done; \
	[ -z "$$passed" ] || { echo "FAIL directed_before: passed on the release 1.6 RTL:$$passed"; exit 1; }
	@echo "PASS directed_before $(words $(call DIRECTED_LOGS,before)) of $(words $(call DIRECTED_LOGS,before)) runs failed on the release 1.6 RTL"

directed-one: $(CELL_MODELS)
	@rm -f $(DIRECTED_BUILD)/now/$(DIRECTED_NAME)_w$(DIRECTED_WIDTH).log
	@$(MAKE) --no-print-directory $(DIRECTED_BUILD)/now/$(DIRECTED_NAME)_w$(DIRECTED_WIDTH).log
	@grep "^directed \|ERROR\|FAIL" $(DIRECTED_BUILD)/now/$(DIRECTED_NAME)_w$(DIRECTED_WIDTH).log | head -20; \
	tail -1 $(DIRECTED_BUILD)/now/$(DIRECTED_NAME)_w$(DIRECTED_WIDTH).log
