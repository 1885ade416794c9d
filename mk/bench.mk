# Testbench: every run in Verilator as sign-off runs it, four-state runs in the simulator

.PHONY: bench sim4 xcheck

DESIGN_JSON ?= design.json
BENCH_DIR := $(BUILD)/bench
BENCH_TOP := $(TOP)_tb
BENCH_PERIOD_NS ?= 0.98
BENCH_SECONDS ?= 40

design_list = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
BENCH_RTL := $(call design_list,d["files"])
BENCH_TB := $(call design_list,d["bench"]["files"])
BENCH_MODELS := $(sort $(wildcard tb/models/*.sv))
BENCH_SOURCES := $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)
BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_RUNS := $(BENCH_DIR)/runs.txt

# A run passes on exit 0 with BENCH PASS as its last line (Verilator's closing "- " lines aside)
# and no failure text anywhere in its log.
define bench_verdict
last=$$(grep -v '^- ' $$log | tail -n 1); \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed\|ProcAssertFail' $$log; \
then result=pass; else result=FAIL; failed=$$((failed + 1)); fi
endef

$(eval $(call content_stamp,bench,$(BENCH_SOURCES)))

$(BENCH_BINARY): $(BUILD)/stamp/bench.sum
	@rm -rf $(BENCH_DIR)/obj
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -j 2 \
	    $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(BENCH_DIR)/build.log; exit 1; }

$(BENCH_RUNS): FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $@
	@test -n "$$(tr -d '[:space:]' < $@)" || { echo "bench: $(DESIGN_JSON) lists no bench runs"; exit 1; }

# Runs one after another from the project's root, +period_ns last
bench: $(BENCH_BINARY) $(BENCH_RUNS)
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; total=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	    log=$(BENCH_DIR)/logs/$$name.log; \
	    begin=$$(date +%s%N); \
	    $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $$log 2>&1; status=$$?; \
	    end=$$(date +%s%N); \
	    $(bench_verdict); \
	    total=$$((total + end - begin)); \
	    printf '%-28s %-4s %6.2f s\n' "$$name" $$result $$(awk "BEGIN { print ($$end - $$begin) / 1e9 }"); \
	    grep '^FIGURE' $$log | sed 's/^/    /'; \
	done < $(BENCH_RUNS); \
	seconds=$$(awk "BEGIN { print $$total / 1e9 }"); \
	echo "bench: $$failed failed, $$(wc -l < $(BENCH_RUNS)) runs, $$seconds s (limit $(BENCH_SECONDS) s)"; \
	awk "BEGIN { exit !($$seconds < $(BENCH_SECONDS)) }" || { echo "bench: runs too slow"; exit 1; }; \
	test $$failed -eq 0

$(BENCH_DIR)/sim4.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_SOURCES) > $@

# The same runs in four states
sim4: $(BENCH_DIR)/sim4.f $(BENCH_RUNS)
	@mkdir -p $(BENCH_DIR)/sim4
	@failed=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	    log=$(BENCH_DIR)/sim4/$$name.log; \
	    $(call SIM4_COMMAND,$(BENCH_DIR)/sim4.f,$$args +period_ns=$(BENCH_PERIOD_NS),1) < /dev/null > $$log 2>&1; status=$$?; \
	    $(bench_verdict); \
	    printf '%-28s %s\n' "$$name" $$result; \
	done < $(BENCH_RUNS); \
	echo "sim4: $$failed failed"; \
	test $$failed -eq 0

# Short four-state run: no control output unknown after reset, out_* zero while out_valid is low.
# XCHECK_RTL_DIR runs it on a modified copy of rtl/.
XCHECK_RUN ?= +test=r1_stale +seed=2
XCHECK_RTL_DIR ?= rtl

xcheck:
	@mkdir -p $(BENCH_DIR)/xcheck
	@printf '%s\n' $(BENCH_MODELS) $(patsubst rtl/%,$(XCHECK_RTL_DIR)/%,$(BENCH_RTL)) $(BENCH_TB) > $(BENCH_DIR)/xcheck/files.f
	@failed=0; log=$(BENCH_DIR)/xcheck/xcheck.log; \
	$(call SIM4_COMMAND,$(BENCH_DIR)/xcheck/files.f,$(XCHECK_RUN) +period_ns=$(BENCH_PERIOD_NS),1) < /dev/null > $$log 2>&1; status=$$?; \
	$(bench_verdict); \
	grep -m 5 'ERROR\|unknown\|Assert' $$log; \
	echo "xcheck ($(XCHECK_RTL_DIR)): $$result"; \
	test $$failed -eq 0
