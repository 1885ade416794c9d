# Base stepping at 0.980 ns (1.02 GHz): timing ECO rounds under the SRAM corner model on a copy of
# the routed netlist-freeze database, build/layout, which stays as built. Production, and through
# it contested-flag and the speed grade, are made from the netlist-freeze database, not from this
# stepping. Every round writes a folder of its own.

.PHONY: base base-survey base-own check-touched-base equiv-base

BASE_DIR := $(BUILD)/base
BASE_PERIOD_PS := 980
BASE_FINAL := $(BASE_DIR)/final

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

# The feed points must come out as the netlist-freeze database's, since M8 and M9 are frozen.
$(BASE_FINAL)/bumps.toml: $(BASE_FINAL)/final.odb checks/bumps.py
	python3 checks/bumps.py --def $(BASE_FINAL)/final.def --pitch 50 --pad 16 --output $@

# The base revision's hand-off views are the stepping's (make views).
$(eval $(call revision_views,$(BASE_FINAL),$(VIEWS_DIR),$(BASE_PERIOD_PS)))

base: $(BASE_FINAL)/final.odb $(BASE_FINAL)/bumps.toml

# Instances that the rounds touched, against the netlist-freeze database
check-touched-base: $(BASE_FINAL)/final.odb
	$(TOUCHED_CHECK) --base $(LAYOUT_DIR)/final.def --eco $(BASE_FINAL)/final.def --list $(BASE_DIR)/touched.txt

# Own checks on the base stepping: touched share, floorplan and scan targets, clock tree, SLVT
# share, a shift through every chain, the four-state reset check on its netlist, and equivalence
# of its netlist with the RTL
base-own:
	@status=0; \
	for target in check-touched-base \
	    "check-floorplan FLOORPLAN_DEF=$(BASE_FINAL)/final.def FLOORPLAN_CHAINS=$(BASE_FINAL)/scan_chains.txt" \
	    "check-backend BACKEND_DIR=$(BASE_FINAL)" \
	    "scan-shift NETLIST=$(BASE_FINAL)/final.v CHAINS=$(BASE_FINAL)/scan_chains.txt" \
	    "xcheck-netlist XCHECK_NETLIST=$(BASE_FINAL)/final.v" \
	    "equiv NETLIST=$(BASE_FINAL)/final.v EQUIV_DIR=$(BUILD)/equiv_base"; do \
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
