# Production revision at 0.941 ns: timing ECO rounds on a copy of the routed base database.
# The base's RTL, scripts and database stay as they are; every round writes a folder of its own.

.PHONY: eco eco-views check-touched check-touched-selftest eco-own

ECO_DIR := $(BUILD)/eco
ECO_PERIOD_PS := 941
ECO_FINAL := $(ECO_DIR)/final
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_FILES := final.odb final.def final.v final.gds final.spef scan_chains.txt

# $(call copy_round,FROM,TO): a round's database, netlist, GDS, parasitics, chains and clock report
define copy_round
	@rm -rf $(2)
	@mkdir -p $(2)/reports
	cp $(addprefix $(1)/,$(ECO_FILES)) $(2)/
	cp $(1)/reports/finish_clocks.txt $(2)/reports/
endef

# Round 0 is the base database as routed, copied so that no later step can write to it.
$(ECO_DIR)/round0/final.odb: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds
	$(call copy_round,$(LAYOUT_DIR),$(@D))

# Round 1: hold at FF back to the flow's margin on extracted wires (run r09)
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SDC_FILE=$(LAYOUT_SDC) PERIOD=$(ECO_PERIOD_PS) \
	SIGNOFF_MODE=impl BACKEND_HOOK=$(PNR_BACKEND_HOOK)

STAMP_VARS_eco_round1 := PLATFORM_DIR ECO_PERIOD_PS
$(eval $(call content_stamp,eco_round1,$(ECO_DIR)/round0/final.odb $(BACKEND_SHARED) flow/eco_common.tcl flow/eco_round.tcl))
$(BUILD)/stamp/eco_round1.sum: $(ECO_DIR)/round0/final.odb

$(ECO_DIR)/round1/final.odb: $(BUILD)/stamp/eco_round1.sum
	@rm -rf $(@D)
	@mkdir -p $(@D)/logs
	$(ECO_ENV) LAYOUT_DIR=$(@D) ECO_IN=$(ECO_DIR)/round0 $(PNR) $(PNR_LOG) $(@D)/logs/eco.log flow/eco_round.tcl \
	  > /dev/null || { tail -n 20 $(@D)/logs/eco.log; exit 1; }
	cp $(ECO_DIR)/round0/scan_chains.txt $(@D)/
	$(call merge_gds,$(@D))

# The production database is the last round's.
ECO_LAST_ROUND := round1

$(ECO_FINAL)/final.odb: $(ECO_DIR)/$(ECO_LAST_ROUND)/final.odb
	$(call copy_round,$(ECO_DIR)/$(ECO_LAST_ROUND),$(@D))
	@echo "eco: the production database is $(ECO_LAST_ROUND)'s"

$(ECO_FINAL)/final.gds: $(ECO_FINAL)/final.odb

# The feed points must come out as the base's, since M8 and M9 are frozen.
$(ECO_FINAL)/bumps.toml: $(ECO_FINAL)/final.odb checks/bumps.py
	python3 checks/bumps.py --def $(ECO_FINAL)/final.def --pitch 50 --pad 16 --output $@

$(eval $(call revision_views,$(ECO_FINAL),$(ECO_VIEWS_DIR),$(ECO_PERIOD_PS)))

eco: $(ECO_FINAL)/final.odb $(ECO_FINAL)/bumps.toml
eco-views: $(call views_of,$(ECO_VIEWS_DIR))

# Instances that the rounds touched, against the base, over its instances less fill and taps
TOUCHED_CHECK = python3 checks/touched.py --limit 4.0
TOUCHED_BAD := tests/cases/touched_bad

check-touched: $(ECO_FINAL)/final.odb
	$(TOUCHED_CHECK) --base $(LAYOUT_DIR)/final.def --eco $(ECO_FINAL)/final.def --list $(ECO_DIR)/touched.txt

# The broken case must fail, and list exactly the edits that it was made with
check-touched-selftest:
	$(call expect_faults,$(TOUCHED_BAD),$(TOUCHED_CHECK) --base $(TOUCHED_BAD)/base.def \
	  --eco $(TOUCHED_BAD)/eco.def --list $(BUILD)/selftest/touched_bad.list)
	@cmp -s $(TOUCHED_BAD)/expected_touched.txt $(BUILD)/selftest/touched_bad.list \
	  || { diff $(TOUCHED_BAD)/expected_touched.txt $(BUILD)/selftest/touched_bad.list; \
	       echo "check-touched-selftest: the list differs from $(TOUCHED_BAD)/expected_touched.txt"; exit 1; }
	@echo "check-touched-selftest: the list names the planted edits"

# Own checks on the production database: touched share, floorplan and scan targets, clock tree,
# SLVT share, a shift through every chain, the four-state reset check on its netlist, and
# equivalence of its netlist with the RTL
eco-own:
	@status=0; \
	for target in check-touched check-touched-selftest \
	    "check-floorplan FLOORPLAN_DEF=$(ECO_FINAL)/final.def FLOORPLAN_CHAINS=$(ECO_FINAL)/scan_chains.txt" \
	    "check-backend BACKEND_DIR=$(ECO_FINAL)" \
	    "scan-shift NETLIST=$(ECO_FINAL)/final.v CHAINS=$(ECO_FINAL)/scan_chains.txt" \
	    "xcheck-netlist XCHECK_NETLIST=$(ECO_FINAL)/final.v" \
	    "equiv NETLIST=$(ECO_FINAL)/final.v EQUIV_DIR=$(BUILD)/equiv_eco"; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "eco-own: $$target failed"; status=1; }; \
	done; \
	exit $$status
