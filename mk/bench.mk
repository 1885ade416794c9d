# Testbench: every run in Verilator as sign-off runs it, four-state runs in the simulator

.PHONY: bench sim4 xcheck xcheck-netlist xcheck-netlist-selftest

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

# $(call xcheck_run,FOLDER,LABEL): the run on the sources listed in FOLDER/files.f
define xcheck_run
	@failed=0; log=$(1)/xcheck.log; \
	$(call SIM4_COMMAND,$(1)/files.f,$(XCHECK_RUN) +period_ns=$(BENCH_PERIOD_NS),1) < /dev/null > $$log 2>&1; status=$$?; \
	$(bench_verdict); \
	grep -m 5 'ERROR\|unknown\|Assert' $$log; \
	echo "$(2): $$result"; \
	test $$failed -eq 0
endef

xcheck:
	@mkdir -p $(BENCH_DIR)/xcheck
	@printf '%s\n' $(BENCH_MODELS) $(patsubst rtl/%,$(XCHECK_RTL_DIR)/%,$(BENCH_RTL)) $(BENCH_TB) > $(BENCH_DIR)/xcheck/files.f
	$(call xcheck_run,$(BENCH_DIR)/xcheck,xcheck ($(XCHECK_RTL_DIR)))

# The same short run on a routed netlist, with the cells' functions from Liberty as the scan
# shift check writes them (make scan-shift first), and the SRAM and clock gate models. Taps
# and fill have no pins and no model, so a copy of the netlist leaves them out.
XCHECK_NETLIST ?= $(LAYOUT_DIR)/final.v

xcheck-netlist:
	@test -f $(XCHECK_NETLIST) || { echo "xcheck-netlist: no netlist $(XCHECK_NETLIST)"; exit 1; }
	@test -f $(BUILD)/scan/cells.v || { echo "xcheck-netlist: no cell models, run make scan-shift"; exit 1; }
	@mkdir -p $(BENCH_DIR)/xcheck_netlist
	@grep -Ev '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$' $(XCHECK_NETLIST) > $(BENCH_DIR)/xcheck_netlist/netlist.v
	@printf '%s\n' $(BENCH_MODELS) $(BUILD)/scan/cells.v $(BENCH_DIR)/xcheck_netlist/netlist.v $(BENCH_TB) \
	  > $(BENCH_DIR)/xcheck_netlist/files.f
	$(call xcheck_run,$(BENCH_DIR)/xcheck_netlist,xcheck-netlist ($(XCHECK_NETLIST)))

# The broken case: the output valid register loads its own output, so it never leaves the
# unknown state that the simulation starts in. The check must fail on it.
xcheck-netlist-selftest:
	@test -f $(XCHECK_NETLIST) || { echo "xcheck-netlist-selftest: no netlist $(XCHECK_NETLIST)"; exit 1; }
	@mkdir -p $(BENCH_DIR)/xcheck_selftest
	@perl -0pe 's/(u_output\.out_valid\S*\s+\(.*?\.QN\(([^)]+)\),\s*\.D\()[^)]+/$$1$$2/s or die "no out_valid register\n"' \
	  $(XCHECK_NETLIST) > $(BENCH_DIR)/xcheck_selftest/final.v
	@if $(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(BENCH_DIR)/xcheck_selftest/final.v \
	    BENCH_DIR=$(BENCH_DIR)/xcheck_selftest > $(BENCH_DIR)/xcheck_selftest/make.log 2>&1; then \
	  cat $(BENCH_DIR)/xcheck_selftest/make.log; echo "xcheck-netlist-selftest: the broken netlist passed"; exit 1; fi
	@grep -q 'unknown control output' $(BENCH_DIR)/xcheck_selftest/xcheck_netlist/xcheck.log \
	  || { tail -n 20 $(BENCH_DIR)/xcheck_selftest/make.log; echo "xcheck-netlist-selftest: failed, but not on an unknown output"; exit 1; }
	@echo "xcheck-netlist-selftest: the broken netlist failed on an unknown control output"
