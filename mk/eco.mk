# Production revision at 0.941 ns: timing ECO rounds on a copy of the routed base database.
# The base's RTL, scripts and database stay as they are; every round writes a folder of its own.

.PHONY: eco eco-views check-touched check-touched-selftest eco-own

ECO_DIR := $(BUILD)/eco
ECO_PERIOD_PS := 941
ECO_FINAL := $(ECO_DIR)/final
# the production revision: the last round with the reset mend (mk/reset.mk)
ECO_RELEASE := $(ECO_DIR)/reset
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

# Rounds under the SRAM corner model (specification, SRAM corner model), for production and the
# speed grade alike. Targets are slacks in the flow's extracted timing, in ps: setup at SS, the
# SRAM read paths' setup that the clock lever aims at, and hold at every corner.
ECO_MODEL_SHARED := $(BACKEND_SHARED) flow/eco_common.tcl flow/sram_clock.tcl $(SRAM_MODEL_SDC)

# $(call timing_survey,DIR,ROUND,PERIOD_PS,GOAL): the timing survey of a round's database under
# the model, the evidence that the next round is planned from: failing endpoints by class, slack
# histogram, worst paths stage by stage, and the SRAM clock pins against their registers
define timing_survey
$(1)/survey_$(2)/reports/survey_summary.txt: $(1)/$(2)/final.odb flow/timing_survey.tcl $(ECO_MODEL_SHARED)
	@rm -rf $(1)/survey_$(2)
	@mkdir -p $(1)/survey_$(2)/logs
	$(ECO_ENV) PERIOD=$(3) SRAM_MODEL_SDC=$(SRAM_MODEL_SDC) LAYOUT_DIR=$(1)/survey_$(2) ECO_IN=$(1)/$(2) \
	  $(PNR) $(PNR_LOG) $(1)/survey_$(2)/logs/survey.log flow/timing_survey.tcl > /dev/null \
	  || { tail -n 20 $(1)/survey_$(2)/logs/survey.log; exit 1; }
	@cat $(1)/survey_$(2)/reports/survey_classes.txt $(1)/survey_$(2)/reports/survey_sram_clock.txt

$(4): $(1)/survey_$(2)/reports/survey_summary.txt
endef

# $(call timing_round,STAMP,DIR,ROUND,PREVIOUS,PERIOD_PS): clock lever, threshold swaps and hold
# buffers (flow/eco_timing.tcl) on a copy of the previous round, with the targets
# STAMP_SETUP_TARGET, STAMP_CLOCK_TARGET, STAMP_CLOCK_LEVELS and STAMP_HOLD_TARGET, and three
# settings with defaults: STAMP_STAGES (LVT stages swapped per path and pass, 3),
# STAMP_CLOCK_BUFFER (the master for SRAM clock buffers still short after the lever, none) and
# STAMP_CLOCK_ROOT (1 where the lever may tap the root buffer's net, 0)
define timing_round
$(1)_STAGES ?= 3
$(1)_CLOCK_BUFFER ?=
$(1)_CLOCK_ROOT ?= 0
STAMP_VARS_$(1) := PLATFORM_DIR $(1)_SETUP_TARGET $(1)_CLOCK_TARGET $(1)_CLOCK_LEVELS $(1)_HOLD_TARGET $(1)_STAGES \
	$(1)_CLOCK_BUFFER $(1)_CLOCK_ROOT
$(1)_PERIOD_PS := $(5)
STAMP_VARS_$(1) += $(1)_PERIOD_PS
$$(eval $$(call content_stamp,$(1),$(2)/$(4)/final.odb $(ECO_MODEL_SHARED) flow/eco_timing.tcl))
$(BUILD)/stamp/$(1).sum: $(2)/$(4)/final.odb

$(2)/$(3)/final.odb: $(BUILD)/stamp/$(1).sum
	@rm -rf $$(@D)
	@mkdir -p $$(@D)/logs
	$(ECO_ENV) PERIOD=$(5) SRAM_MODEL_SDC=$(SRAM_MODEL_SDC) ECO_SETUP_TARGET=$$($(1)_SETUP_TARGET) \
	  ECO_CLOCK_TARGET=$$($(1)_CLOCK_TARGET) ECO_CLOCK_LEVELS=$$($(1)_CLOCK_LEVELS) ECO_CLOCK_BUFFER="$$($(1)_CLOCK_BUFFER)" \
	  ECO_CLOCK_ROOT=$$($(1)_CLOCK_ROOT) \
	  ECO_HOLD_TARGET=$$($(1)_HOLD_TARGET) ECO_STAGES_PER_PATH=$$($(1)_STAGES) \
	  LAYOUT_DIR=$$(@D) ECO_IN=$(2)/$(4) $(PNR) $(PNR_LOG) $$(@D)/logs/eco.log flow/eco_timing.tcl \
	  > /dev/null || { tail -n 20 $$(@D)/logs/eco.log; exit 1; }
	cp $(2)/$(4)/scan_chains.txt $$(@D)/
	$$(call merge_gds,$$(@D))

$(2)/$(3)/final.gds: $(2)/$(3)/final.odb
endef

.PHONY: eco-survey

# Round 1, the production database of release 1.2, under the model
$(eval $(call timing_survey,$(ECO_DIR),round1,$(ECO_PERIOD_PS),eco-survey))

# Round 2: see runs/r14.
eco_round2_SETUP_TARGET := 10
eco_round2_CLOCK_TARGET := 20
eco_round2_CLOCK_LEVELS := 3
eco_round2_HOLD_TARGET := 12
$(eval $(call timing_round,eco_round2,$(ECO_DIR),round2,round1,$(ECO_PERIOD_PS)))
$(eval $(call timing_survey,$(ECO_DIR),round2,$(ECO_PERIOD_PS),eco-survey))

# The production database is the last round's.
ECO_LAST_ROUND := round2

$(ECO_FINAL)/final.odb: $(ECO_DIR)/$(ECO_LAST_ROUND)/final.odb
	$(call copy_round,$(ECO_DIR)/$(ECO_LAST_ROUND),$(@D))
	@echo "eco: the production database is $(ECO_LAST_ROUND)'s"

$(ECO_FINAL)/final.gds: $(ECO_FINAL)/final.odb

$(eval $(call reset_stage,eco_reset,$(ECO_FINAL),$(ECO_RELEASE),$(ECO_PERIOD_PS)))

$(eval $(call revision_views,$(ECO_RELEASE),$(ECO_VIEWS_DIR),$(ECO_PERIOD_PS),$(RESET_SDC),$(RESET_SDC_SET)))

eco: $(ECO_RELEASE)/final.odb $(ECO_RELEASE)/bumps.toml $(RESET_SYNTH)
eco-views: $(call views_of,$(ECO_VIEWS_DIR))

# Instances that the rounds and the reset mend touched, against the netlist-freeze database, over
# its instances less fill and taps, and those of the reset mend alone
TOUCHED_CHECK = python3 checks/touched.py --limit 4.0
TOUCHED_BAD := tests/cases/touched_bad

check-touched: $(ECO_RELEASE)/final.odb
	$(TOUCHED_CHECK) --base $(LAYOUT_DIR)/final.def --eco $(ECO_RELEASE)/final.def --list $(ECO_DIR)/touched.txt
	$(TOUCHED_CHECK) --base $(ECO_FINAL)/final.def --eco $(ECO_RELEASE)/final.def --list $(ECO_DIR)/touched_reset.txt

# The routed netlist against the patched RTL
.PHONY: equiv-eco
equiv-eco: private NETLIST := $(ECO_RELEASE)/final.v
equiv-eco: private EQUIV_DIR := $(BUILD)/equiv_eco
equiv-eco: private SYNTH_RTL := $(RESET_RTL)
equiv-eco: private SYNTH_DIR := $(RESET_SYNTH_DIR)
equiv-eco: $(ECO_RELEASE)/final.odb $(RESET_SYNTH)
	$(EQUIV_COMMAND)

# The broken case must fail, and list exactly the edits that it was made with
check-touched-selftest:
	$(call expect_faults,$(TOUCHED_BAD),$(TOUCHED_CHECK) --base $(TOUCHED_BAD)/base.def \
	  --eco $(TOUCHED_BAD)/eco.def --list $(BUILD)/selftest/touched_bad.list)
	@cmp -s $(TOUCHED_BAD)/expected_touched.txt $(BUILD)/selftest/touched_bad.list \
	  || { diff $(TOUCHED_BAD)/expected_touched.txt $(BUILD)/selftest/touched_bad.list; \
	       echo "check-touched-selftest: the list differs from $(TOUCHED_BAD)/expected_touched.txt"; exit 1; }
	@echo "check-touched-selftest: the list names the planted edits"

# Own checks on the production database: touched share, floorplan and scan targets, clock tree,
# SLVT share, a shift through every chain, the four-state reset check with the patched bench on
# its netlist, and equivalence of its netlist with the patched RTL
eco-own: eco
	@status=0; \
	for target in check-touched check-touched-selftest \
	    "check-floorplan FLOORPLAN_DEF=$(ECO_RELEASE)/final.def FLOORPLAN_CHAINS=$(ECO_RELEASE)/scan_chains.txt" \
	    "check-backend BACKEND_DIR=$(ECO_RELEASE)" \
	    "scan-shift NETLIST=$(ECO_RELEASE)/final.v CHAINS=$(ECO_RELEASE)/scan_chains.txt" \
	    "xcheck-netlist XCHECK_NETLIST=$(ECO_RELEASE)/final.v DESIGN_JSON=eco/reset/design.json" \
	    equiv-eco; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "eco-own: $$target failed"; status=1; }; \
	done; \
	exit $$status
