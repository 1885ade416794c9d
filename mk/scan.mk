# Scan shift simulation through every chain of a netlist, in Verilator

.PHONY: scan-shift scan-shift-selftest

# make scan-shift NETLIST=FILE CHAINS=FILE checks another netlist, such as the routed one.
# NETLIST alone defaults to the synthesized netlist for equivalence, which has no chains.
SCAN_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(LAYOUT_DIR)/place.v)
CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_DIR = $(BUILD)/scan
SCAN_JOBS ?= 2
SCAN_BUILD_TIMEOUT ?= 600
SCAN_RUN_TIMEOUT ?= 120
# 1 simulates every cell, not only the scan path (several minutes to build)
SCAN_FULL ?= 0
SCAN_CASE := tests/cases/scan_shift_bad

# The flavours that synthesis and the repairs use; RVT serves the pinless taps only
SCAN_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*,.lib .lib.gz))))
SCAN_MODELS = $(sort $(wildcard tb/models/*.sv))

SCAN_SHIFT = python3 checks/scan_shift.py --testbench tb/scan_shift_tb.sv --cells $(SCAN_DIR)/cells.v \
	$(addprefix --liberty ,$(SCAN_LIBERTY)) $(addprefix --model ,$(SCAN_MODELS)) \
	--jobs $(SCAN_JOBS) --build-timeout $(SCAN_BUILD_TIMEOUT) --run-timeout $(SCAN_RUN_TIMEOUT) \
	$(if $(filter 1,$(SCAN_FULL)),--full)

scan-shift:
	@mkdir -p $(SCAN_DIR)
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --chains $(CHAINS) \
	  --work $(SCAN_DIR)/$(basename $(notdir $(SCAN_NETLIST)))$(if $(filter 1,$(SCAN_FULL)),_full)

# The placed design with the faults of the broken case must fail on exactly the chains it names
scan-shift-selftest:
	@mkdir -p $(SCAN_DIR)
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --chains $(CHAINS) --work $(SCAN_DIR)/selftest --selftest $(SCAN_CASE)
