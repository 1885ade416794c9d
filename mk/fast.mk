# Speed grade at 0.889 ns (1.125 GHz): timing ECO rounds on a copy of the routed contested-flag
# database. Base, production and contested-flag stay as released; every round writes a folder
# of its own.

.PHONY: fast fast-views fast-survey fast-own check-touched-fast check-touched-fast-base equiv-fast

FAST_DIR := $(BUILD)/fast
FAST_PERIOD_PS := 889
FAST_FINAL := $(FAST_DIR)/final
# the speed grade: the last round with the reset mend (mk/reset.mk)
FAST_RELEASE := $(FAST_DIR)/reset
FAST_VIEWS_DIR := $(FAST_DIR)/views

# Round 0 is the contested-flag database as routed, copied so that no later step can write to it.
$(FAST_DIR)/round0/final.odb: $(CONTESTED_LAYOUT)/final.odb $(CONTESTED_LAYOUT)/final.gds
	$(call copy_round,$(CONTESTED_LAYOUT),$(@D))

# Rounds under the SRAM corner model, with the clock lever, swaps and hold buffers of
# flow/eco_timing.tcl, each planned from the survey of the round before it (run r15)
$(eval $(call timing_survey,$(FAST_DIR),round0,$(FAST_PERIOD_PS),fast-survey))

fast_round1_SETUP_TARGET := 10
fast_round1_CLOCK_TARGET := 20
fast_round1_CLOCK_LEVELS := 3
fast_round1_HOLD_TARGET := 12
fast_round1_CLOCK_BUFFER := BUFx6f_ASAP7_75t_SL
$(eval $(call timing_round,fast_round1,$(FAST_DIR),round1,round0,$(FAST_PERIOD_PS)))
$(eval $(call timing_survey,$(FAST_DIR),round1,$(FAST_PERIOD_PS),fast-survey))

fast_round2_SETUP_TARGET := 10
fast_round2_CLOCK_TARGET := 10
fast_round2_CLOCK_LEVELS := 3
fast_round2_HOLD_TARGET := 12
fast_round2_CLOCK_BUFFER := BUFx6f_ASAP7_75t_SL
fast_round2_CLOCK_ROOT := 1
$(eval $(call timing_round,fast_round2,$(FAST_DIR),round2,round1,$(FAST_PERIOD_PS)))
$(eval $(call timing_survey,$(FAST_DIR),round2,$(FAST_PERIOD_PS),fast-survey))

# Round 3 repairs hold only: no lever (a target no SRAM is under) and no swap is left to do.
fast_round3_SETUP_TARGET := 10
fast_round3_CLOCK_TARGET := -1000
fast_round3_CLOCK_LEVELS := 0
fast_round3_HOLD_TARGET := 12
$(eval $(call timing_round,fast_round3,$(FAST_DIR),round3,round2,$(FAST_PERIOD_PS)))
$(eval $(call timing_survey,$(FAST_DIR),round3,$(FAST_PERIOD_PS),fast-survey))

# The speed grade's database is the last round's.
FAST_LAST_ROUND := round3

$(FAST_FINAL)/final.odb: $(FAST_DIR)/$(FAST_LAST_ROUND)/final.odb
	$(call copy_round,$(FAST_DIR)/$(FAST_LAST_ROUND),$(@D))
	@echo "fast: the speed grade's database is $(FAST_LAST_ROUND)'s"

$(FAST_FINAL)/final.gds: $(FAST_FINAL)/final.odb

$(FAST_RELEASE)/final.png: $(FAST_RELEASE)/final.odb flow/final_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(FAST_RELEASE) \
	  IMAGE_DEF=$(FAST_RELEASE)/final.def IMAGE_FILE=$(abspath $@) IMAGE_PIXELS=800 \
	  $(LAYOUT_VIEWER) flow/final_image.tcl > $(FAST_RELEASE)/logs/final_image.log 2>&1 \
	  || { tail -n 20 $(FAST_RELEASE)/logs/final_image.log; exit 1; }

$(eval $(call reset_stage,fast_reset,$(FAST_FINAL),$(FAST_RELEASE),$(FAST_PERIOD_PS)))

$(eval $(call revision_views,$(FAST_RELEASE),$(FAST_VIEWS_DIR),$(FAST_PERIOD_PS),$(RESET_SDC),$(RESET_SDC_SET)))

fast: $(FAST_RELEASE)/final.odb $(FAST_RELEASE)/bumps.toml $(CONTESTED_SYNTH)
fast-views: $(call views_of,$(FAST_VIEWS_DIR))

# Touched instances against the start (the contested-flag database before the reset mend), those
# of the reset mend alone, and against the netlist-freeze database with the earlier revisions'
# changes included
check-touched-fast: $(FAST_RELEASE)/final.odb
	$(TOUCHED_CHECK) --base $(CONTESTED_LAYOUT)/final.def --eco $(FAST_RELEASE)/final.def \
	  --list $(FAST_DIR)/touched.txt
	$(TOUCHED_CHECK) --base $(FAST_FINAL)/final.def --eco $(FAST_RELEASE)/final.def \
	  --list $(FAST_DIR)/touched_reset.txt

check-touched-fast-base: $(FAST_RELEASE)/final.odb
	$(TOUCHED_CHECK) --base $(LAYOUT_DIR)/final.def --eco $(FAST_RELEASE)/final.def \
	  --list $(FAST_DIR)/touched_base.txt

# The routed netlist against the patched RTL
equiv-fast: private NETLIST := $(FAST_RELEASE)/final.v
equiv-fast: private EQUIV_DIR := $(BUILD)/equiv_fast
equiv-fast: private SYNTH_RTL := $(CONTESTED_RTL)
equiv-fast: private SYNTH_DIR := $(CONTESTED_SYNTH_DIR)
equiv-fast: $(FAST_RELEASE)/final.odb $(CONTESTED_SYNTH)
	$(EQUIV_COMMAND)

# Own checks on the speed grade: touched share against the start and the base, floorplan and
# scan targets, clock tree, SLVT share, a shift through every chain, the four-state reset check
# with the patched bench on the routed netlist, and equivalence with the patched RTL
fast-own: fast
	@status=0; \
	for target in check-touched-fast check-touched-fast-base \
	    "check-floorplan FLOORPLAN_DEF=$(FAST_RELEASE)/final.def FLOORPLAN_CHAINS=$(FAST_RELEASE)/scan_chains.txt" \
	    "check-backend BACKEND_DIR=$(FAST_RELEASE)" \
	    "scan-shift NETLIST=$(FAST_RELEASE)/final.v CHAINS=$(FAST_RELEASE)/scan_chains.txt" \
	    "xcheck-netlist XCHECK_NETLIST=$(FAST_RELEASE)/final.v DESIGN_JSON=eco/fast/design.json" \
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
