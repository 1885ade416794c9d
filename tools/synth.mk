# Synthesis (gatesyn) and equivalence checking (eqcheck)

# packages first
SYNTH_RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
SYNTH_SDC := constraints/$(TOP).sdc
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS := tools/synth.tcl $(SYNTH_RTL) $(LAYOUT_SDC_SET)

# The run record makes the exit code tell how the run ended; only "pass" is taken.
SYNTH_COMMAND = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	    top $(TOP) lanes $(LANES) period $(PERIOD_PS) threads $(THREADS) \
	    out $(SYNTH_DIR) sdc $(SYNTH_SDC) rtl "$(SYNTH_RTL)" \
	    > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	grep -q '"end": "pass"' $(SYNTH_DIR)/run.json

EQUIV_DIR ?= $(BUILD)/equiv

EQUIV_COMMAND = tclsh tools/equiv.tcl top $(TOP) lanes $(LANES) threads $(THREADS) \
	    netlist $(NETLIST) out $(EQUIV_DIR) stages $(SYNTH_DIR)/stages rtl "$(SYNTH_RTL)" $(EQUIV_EXTRA)
