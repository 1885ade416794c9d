# Whole sign-off from a clean checkout: the flow to GDS and views, the sign-off command, and the
# project's own checks of what the command does not measure. Every part runs even when an
# earlier one fails, and the target fails if any did.

.PHONY: signoff signoff-command signoff-own

SIGNOFF_JOBS ?= 8

signoff:
	@status=0; \
	$(MAKE) --no-print-directory finish views || status=1; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: some part failed, see above"; fi; \
	exit $$status

signoff-command:
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS)

# own checks: floorplan and scan targets, clock tree, SLVT share and utilization, a shift
# through every chain of the routed netlist, the four-state reset check, and equivalence of the
# routed netlist with the RTL; each check's self-test shows it failing on a broken input
signoff-own:
	@status=0; \
	for target in check-floorplan check-floorplan-selftest check-backend check-backend-selftest \
	    "scan-shift NETLIST=$(LAYOUT_DIR)/final.v CHAINS=$(LAYOUT_DIR)/scan_chains.txt" scan-shift-selftest \
	    xcheck "equiv NETLIST=$(LAYOUT_DIR)/final.v"; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "signoff-own: $$target failed"; status=1; }; \
	done; \
	exit $$status
