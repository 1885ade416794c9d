# Base stepping at 0.980 ns (1.02 GHz): timing ECO rounds under the SRAM corner model on a copy of
# the routed netlist-freeze database, build/layout, which stays as built. Production, and through
# it contested-flag and the speed grade, are made from the netlist-freeze database, not from this
# stepping. Every round writes a folder of its own.

.PHONY: base base-survey base-own check-touched-base equiv-base

BASE_DIR := $(BUILD)/base
BASE_PERIOD_PS := 980
BASE_FINAL := $(BASE_DIR)/final
# the base revision: the stepping with the reset mend (mk/reset.mk)
BASE_RELEASE := $(BASE_DIR)/reset

# Round 0 is the netlist-freeze database as routed, copied so that no later step can write to it.
$(BASE_DIR)/round0/final.odb: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds
	$(call copy_round,$(LAYOUT_DIR),$(@D))

# The netlist-freeze database under the model: the evidence that round 1 is planned from
$(eval $(call timing_survey,$(BASE_DIR),round0,$(BASE_PERIOD_PS),base-survey))

# Round 1: the clock lever on the window SRAMs, swaps on the reads still short, and hold buffers,
# as production's round 2 (run r14). Hold is repaired to 14 ps in the flow's timing, since with
# 12 ps a scan input behind a tap net that the lever slowed came out at 9.6 ps in sign-off's
# timing at FF, under the flow's 10 ps repair margin, and sign-off reads hold up to 4 ps below
# the flow (run r20).
base_round1_SETUP_TARGET := 10
base_round1_CLOCK_TARGET := 20
base_round1_CLOCK_LEVELS := 3
base_round1_HOLD_TARGET := 14
$(eval $(call timing_round,base_round1,$(BASE_DIR),round1,round0,$(BASE_PERIOD_PS)))
$(eval $(call timing_survey,$(BASE_DIR),round1,$(BASE_PERIOD_PS),base-survey))

# Round 2 repairs hold only, timed again after round 1's buffers: a buffer in front of some pins
# of a net speeds the rest, and left SRAM inputs under their margin. No lever (no level to climb)
# and no swap is left to do.
base_round2_SETUP_TARGET := 10
base_round2_CLOCK_TARGET := 20
base_round2_CLOCK_LEVELS := 0
base_round2_HOLD_TARGET := 14
$(eval $(call timing_round,base_round2,$(BASE_DIR),round2,round1,$(BASE_PERIOD_PS)))
$(eval $(call timing_survey,$(BASE_DIR),round2,$(BASE_PERIOD_PS),base-survey))

# The base stepping's database is the last round's.
BASE_LAST_ROUND := round2

$(BASE_FINAL)/final.odb: $(BASE_DIR)/$(BASE_LAST_ROUND)/final.odb
	$(call copy_round,$(BASE_DIR)/$(BASE_LAST_ROUND),$(@D))
	@echo "base: the base stepping's database is $(BASE_LAST_ROUND)'s"

$(BASE_FINAL)/final.gds: $(BASE_FINAL)/final.odb

$(eval $(call reset_stage,base_reset,$(BASE_FINAL),$(BASE_RELEASE),$(BASE_PERIOD_PS)))

# The base revision's hand-off views (make views)
$(eval $(call revision_views,$(BASE_RELEASE),$(VIEWS_DIR),$(BASE_PERIOD_PS),$(RESET_SDC),$(RESET_SDC_SET)))

base: $(BASE_RELEASE)/final.odb $(BASE_RELEASE)/bumps.toml $(RESET_SYNTH)

# Instances that the rounds and the reset mend touched, against the netlist-freeze database, and
# those of the reset mend alone
check-touched-base: $(BASE_RELEASE)/final.odb
	$(TOUCHED_CHECK) --base $(LAYOUT_DIR)/final.def --eco $(BASE_RELEASE)/final.def --list $(BASE_DIR)/touched.txt
	$(TOUCHED_CHECK) --base $(BASE_FINAL)/final.def --eco $(BASE_RELEASE)/final.def --list $(BASE_DIR)/touched_reset.txt

# The routed netlist against the patched RTL
equiv-base: private NETLIST := $(BASE_RELEASE)/final.v
equiv-base: private EQUIV_DIR := $(BUILD)/equiv_base
equiv-base: private SYNTH_RTL := $(RESET_RTL)
equiv-base: private SYNTH_DIR := $(RESET_SYNTH_DIR)
equiv-base: $(BASE_RELEASE)/final.odb $(RESET_SYNTH)
	$(EQUIV_COMMAND)

# Own checks on the base stepping: touched share, floorplan and scan targets, clock tree, SLVT
# share, a shift through every chain, the four-state reset check with the patched bench on the
# patched RTL and on its netlist, and equivalence of its netlist with the patched RTL
base-own: base
	@status=0; \
	for target in check-touched-base \
	    "check-floorplan FLOORPLAN_DEF=$(BASE_RELEASE)/final.def FLOORPLAN_CHAINS=$(BASE_RELEASE)/scan_chains.txt" \
	    "check-backend BACKEND_DIR=$(BASE_RELEASE)" \
	    "scan-shift NETLIST=$(BASE_RELEASE)/final.v CHAINS=$(BASE_RELEASE)/scan_chains.txt" \
	    "xcheck DESIGN_JSON=eco/reset/design.json" \
	    "xcheck-netlist XCHECK_NETLIST=$(BASE_RELEASE)/final.v DESIGN_JSON=eco/reset/design.json" \
	    equiv-base; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "base-own: $$target failed"; status=1; }; \
	done; \
	exit $$status

# Picture of the cells that the rounds added, resized or swapped, over the floorplan, committed
# with make doc-images
$(BASE_DIR)/changes.png: $(BASE_FINAL)/final.odb flow/vt_image.py
	python3 flow/vt_image.py --start $(LAYOUT_DIR)/final.def --final $(BASE_FINAL)/final.def --added \
	  --macro-size $(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(PLATFORM_DIR)/lef/fakeram_256x64.lef) \
	  --pixels 600 --output $@

doc/images/base_changes.png: $(BASE_DIR)/changes.png
	convert $< -colors 16 $@

doc-images: doc/images/base_changes.png
