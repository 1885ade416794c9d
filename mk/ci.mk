# Continuous integration: function checks of the sign-off command beside the flow through placement.
# The base revision's checks run on the RTL and bench with the reset mend. The production revision's
# configuration is held to the lock and its design file at every landing, and the contested-flag
# revision and the speed grade also run their patched bench at their periods.

.PHONY: ci ci-function ci-layout

CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_SIGNOFF_JOBS ?= 6

ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-layout
	@echo "ci: every check passed"

ci-function: reset-source
	signoff run signoff/$(TOP).toml --only $(CI_FUNCTION_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_function
	signoff run signoff/$(TOP)_eco.toml --only lock,design -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_function_eco
	$(MAKE) --no-print-directory contested-source
	signoff run signoff/$(TOP)_contested.toml --only lock,design,bench -j $(CI_SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/ci_function_contested
	signoff run signoff/$(TOP)_fast.toml --only lock,design,bench -j $(CI_SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/ci_function_fast

# The placed, scan-stitched netlist is proved equal to the RTL, and the placed DEF held to the
# constraints' limits (early sign-off) and to the floorplan and scan targets.
ci-layout: place reset-source
	$(MAKE) --no-print-directory equiv NETLIST=$(LAYOUT_DIR)/place.v
	signoff run signoff/$(TOP).toml --early $(LAYOUT_DIR)/place.def
	$(MAKE) --no-print-directory check-floorplan check-floorplan-selftest
