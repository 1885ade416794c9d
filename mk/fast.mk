# Speed grade at 0.889 ns (1.125 GHz): timing ECO rounds on a copy of the routed contested-flag
# database. Base, production and contested-flag stay as released; every round writes a folder
# of its own.

.PHONY: fast fast-views fast-survey fast-own check-touched-fast check-touched-fast-base equiv-fast

FAST_DIR := $(BUILD)/fast
FAST_PERIOD_PS := 889
FAST_FINAL := $(FAST_DIR)/final
FAST_VIEWS_DIR := $(FAST_DIR)/views

# Round 0 is the contested-flag database as routed, copied so that no later step can write to it.
$(FAST_DIR)/round0/final.odb: $(CONTESTED_LAYOUT)/final.odb $(CONTESTED_LAYOUT)/final.gds
	$(call copy_round,$(CONTESTED_LAYOUT),$(@D))

FAST_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SDC_FILE=$(LAYOUT_SDC) PERIOD=$(FAST_PERIOD_PS) \
	SIGNOFF_MODE=impl BACKEND_HOOK=$(PNR_BACKEND_HOOK)

# $(call fast_survey,ROUND): the timing survey of a round's database at the new period, the
# evidence that the next round is planned from: failing endpoints by class, slack histogram,
# worst paths stage by stage
define fast_survey
$(FAST_DIR)/survey_$(1)/reports/survey_summary.txt: $(FAST_DIR)/$(1)/final.odb flow/timing_survey.tcl $(BACKEND_SHARED) flow/eco_common.tcl
	@rm -rf $(FAST_DIR)/survey_$(1)
	@mkdir -p $(FAST_DIR)/survey_$(1)/logs
	$(FAST_ENV) LAYOUT_DIR=$(FAST_DIR)/survey_$(1) ECO_IN=$(FAST_DIR)/$(1) \
	  $(PNR) $(PNR_LOG) $(FAST_DIR)/survey_$(1)/logs/survey.log flow/timing_survey.tcl > /dev/null \
	  || { tail -n 20 $(FAST_DIR)/survey_$(1)/logs/survey.log; exit 1; }
	@cat $(FAST_DIR)/survey_$(1)/reports/survey_classes.txt

fast-survey: $(FAST_DIR)/survey_$(1)/reports/survey_summary.txt
endef

# $(call fast_round,ROUND,PREVIOUS): swaps and hold buffers on a copy of the previous round.
# Targets are slacks in the flow's extracted timing, in ps: setup at SS for all paths and for
# those that start or end at an SRAM, and hold at every corner.
define fast_round
STAMP_VARS_fast_$(1) := PLATFORM_DIR FAST_PERIOD_PS FAST_SETUP_TARGET_$(1) FAST_SRAM_SETUP_TARGET_$(1) \
	FAST_HOLD_TARGET_$(1) FAST_STAGES_$(1)
$$(eval $$(call content_stamp,fast_$(1),$(FAST_DIR)/$(2)/final.odb $(BACKEND_SHARED) flow/eco_common.tcl flow/eco_fast.tcl))
$(BUILD)/stamp/fast_$(1).sum: $(FAST_DIR)/$(2)/final.odb

$(FAST_DIR)/$(1)/final.odb: $(BUILD)/stamp/fast_$(1).sum
	@rm -rf $$(@D)
	@mkdir -p $$(@D)/logs
	$(FAST_ENV) FAST_SETUP_TARGET=$$(FAST_SETUP_TARGET_$(1)) FAST_SRAM_SETUP_TARGET=$$(FAST_SRAM_SETUP_TARGET_$(1)) \
	  FAST_HOLD_TARGET=$$(FAST_HOLD_TARGET_$(1)) FAST_STAGES_PER_PATH=$$(FAST_STAGES_$(1)) \
	  LAYOUT_DIR=$$(@D) ECO_IN=$(FAST_DIR)/$(2) $(PNR) $(PNR_LOG) $$(@D)/logs/eco.log flow/eco_fast.tcl \
	  > /dev/null || { tail -n 20 $$(@D)/logs/eco.log; exit 1; }
	cp $(FAST_DIR)/$(2)/scan_chains.txt $$(@D)/
	$$(call merge_gds,$$(@D))

$(FAST_DIR)/$(1)/final.gds: $(FAST_DIR)/$(1)/final.odb
endef

# Round 1 (run r12): the late paths were logic on LVT cells. The flow read setup 10 ps worse
# than sign-off at the start, and the target keeps that much.
FAST_SETUP_TARGET_round1 := 10
FAST_SRAM_SETUP_TARGET_round1 := 10
FAST_HOLD_TARGET_round1 := 10
FAST_STAGES_round1 := 3
$(eval $(call fast_round,round1,round0))

# Round 2 (run r12): the SRAM read paths were then the worst in sign-off. Their access arc comes
# from the typical view (240 ps at SS with its 10% derate), so they get another 10% of it, 24 ps.
FAST_SETUP_TARGET_round2 := 10
FAST_SRAM_SETUP_TARGET_round2 := 34
FAST_HOLD_TARGET_round2 := 10
FAST_STAGES_round2 := 3
$(eval $(call fast_round,round2,round1))

# Round 3 (run r12), two causes. If the SRAM's access slowed from TT to SS as the cells on its
# paths do (1.39, and 1.46 with OCV), it would take 218 ps x 1.46 = 318 ps, 78 ps more than the
# typical view with its 10% derate, so SRAM paths aim at 80 ps. And sign-off read hold at FF
# 1.7 ps below the flow (+8.4 against +10.1 ps), so hold aims at 12 ps.
FAST_SETUP_TARGET_round3 := 10
FAST_SRAM_SETUP_TARGET_round3 := 80
FAST_HOLD_TARGET_round3 := 12
FAST_STAGES_round3 := 3
$(eval $(call fast_round,round3,round2))

$(eval $(call fast_survey,round0))
$(eval $(call fast_survey,round1))
$(eval $(call fast_survey,round2))
$(eval $(call fast_survey,round3))

# The speed grade's database is the last round's.
FAST_LAST_ROUND := round3

$(FAST_FINAL)/final.odb: $(FAST_DIR)/$(FAST_LAST_ROUND)/final.odb
	$(call copy_round,$(FAST_DIR)/$(FAST_LAST_ROUND),$(@D))
	@echo "fast: the speed grade's database is $(FAST_LAST_ROUND)'s"

$(FAST_FINAL)/final.gds: $(FAST_FINAL)/final.odb

$(FAST_FINAL)/bumps.toml: $(FAST_FINAL)/final.odb checks/bumps.py
	python3 checks/bumps.py --def $(FAST_FINAL)/final.def --pitch 50 --pad 16 --output $@

$(FAST_FINAL)/final.png: $(FAST_FINAL)/final.odb flow/final_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(FAST_FINAL) \
	  IMAGE_DEF=$(FAST_FINAL)/final.def IMAGE_FILE=$(abspath $@) IMAGE_PIXELS=800 \
	  $(LAYOUT_VIEWER) flow/final_image.tcl > $(FAST_FINAL)/logs/final_image.log 2>&1 \
	  || { tail -n 20 $(FAST_FINAL)/logs/final_image.log; exit 1; }

$(eval $(call revision_views,$(FAST_FINAL),$(FAST_VIEWS_DIR),$(FAST_PERIOD_PS)))

fast: $(FAST_FINAL)/final.odb $(FAST_FINAL)/bumps.toml $(CONTESTED_SYNTH)
fast-views: $(call views_of,$(FAST_VIEWS_DIR))

# Touched instances against the start (the contested-flag database), and against the base with
# the earlier revisions' changes included
check-touched-fast: $(FAST_FINAL)/final.odb
	$(TOUCHED_CHECK) --base $(CONTESTED_LAYOUT)/final.def --eco $(FAST_FINAL)/final.def \
	  --list $(FAST_DIR)/touched.txt

check-touched-fast-base: $(FAST_FINAL)/final.odb
	$(TOUCHED_CHECK) --base $(LAYOUT_DIR)/final.def --eco $(FAST_FINAL)/final.def \
	  --list $(FAST_DIR)/touched_base.txt

# The routed netlist against the patched RTL
equiv-fast: private NETLIST := $(FAST_FINAL)/final.v
equiv-fast: private EQUIV_DIR := $(BUILD)/equiv_fast
equiv-fast: private SYNTH_RTL := $(CONTESTED_RTL)
equiv-fast: private SYNTH_DIR := $(CONTESTED_SYNTH_DIR)
equiv-fast: $(FAST_FINAL)/final.odb $(CONTESTED_SYNTH)
	$(EQUIV_COMMAND)

# Own checks on the speed grade: touched share against the start and the base, floorplan and
# scan targets, clock tree, SLVT share, a shift through every chain, the four-state reset check
# with the patched bench on the routed netlist, and equivalence with the patched RTL
fast-own: fast
	@status=0; \
	for target in check-touched-fast check-touched-fast-base \
	    "check-floorplan FLOORPLAN_DEF=$(FAST_FINAL)/final.def FLOORPLAN_CHAINS=$(FAST_FINAL)/scan_chains.txt" \
	    "check-backend BACKEND_DIR=$(FAST_FINAL)" \
	    "scan-shift NETLIST=$(FAST_FINAL)/final.v CHAINS=$(FAST_FINAL)/scan_chains.txt" \
	    "xcheck-netlist XCHECK_NETLIST=$(FAST_FINAL)/final.v DESIGN_JSON=eco/fast/design.json" \
	    equiv-fast; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "fast-own: $$target failed"; status=1; }; \
	done; \
	exit $$status

# Picture of the swapped cells over the floorplan, committed with make doc-images
$(FAST_DIR)/vt_changes.png: $(FAST_FINAL)/final.odb flow/vt_image.py
	python3 flow/vt_image.py --start $(CONTESTED_LAYOUT)/final.def --final $(FAST_FINAL)/final.def \
	  --macro-size $(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(PLATFORM_DIR)/lef/fakeram_256x64.lef) \
	  --pixels 600 --output $@

doc/images/fast_swaps.png: $(FAST_DIR)/vt_changes.png
	convert $< -colors 16 $@

doc-images: doc/images/fast_swaps.png
