# Whole sign-off from a clean checkout: the flow to GDS, the base stepping's ECO round, the
# production revision's ECO rounds, the contested-flag revision's functional ECO, the speed grade's
# ECO rounds, the views of each, the sign-off command on all four revisions, and the project's own
# checks of what the command does not measure. Every part runs even when an earlier one fails,
# and the target fails if any did.

.PHONY: signoff signoff-command signoff-own

SIGNOFF_JOBS ?= 8
# --release applies the release bars
SIGNOFF_FLAGS ?=

signoff:
	@status=0; \
	$(MAKE) --no-print-directory finish base views eco eco-views contested contested-views fast fast-views || status=1; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	$(MAKE) --no-print-directory base-own || status=1; \
	$(MAKE) --no-print-directory eco-own || status=1; \
	$(MAKE) --no-print-directory contested-own || status=1; \
	$(MAKE) --no-print-directory fast-own || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: some part failed, see above"; fi; \
	exit $$status

# One whole run at a time, base first. Every revision gets the same flags, so under --release the
# target fails unless every revision is SIGNOFF PASS. SIGNOFF_REVISIONS picks some of them.
SIGNOFF_REVISIONS ?= $(TOP) $(TOP)_eco $(TOP)_contested $(TOP)_fast

signoff-command:
	@status=0; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  signoff run signoff/$$revision.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || { echo "signoff-command: $$revision is not signed off"; status=1; }; \
	done; \
	exit $$status

# own checks of the netlist-freeze database, which every stepping is made from (mk/base.mk has
# the base stepping's): floorplan and scan targets, clock tree, SLVT share and utilization, a shift
# through every chain of the routed netlist, the four-state reset check on the RTL and on the
# routed netlist, equivalence of the routed netlist with the RTL, and the SRAM corner model as
# its generator gives it; each check's self-test shows it failing on a broken input
signoff-own:
	@status=0; \
	for target in sram-model sram-model-selftest \
	    check-floorplan check-floorplan-selftest check-backend check-backend-selftest \
	    "scan-shift NETLIST=$(LAYOUT_DIR)/final.v CHAINS=$(LAYOUT_DIR)/scan_chains.txt" scan-shift-selftest \
	    xcheck xcheck-netlist xcheck-netlist-selftest "equiv NETLIST=$(LAYOUT_DIR)/final.v"; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "signoff-own: $$target failed"; status=1; }; \
	done; \
	exit $$status

# More draws of the DRC windows on a revision's GDS, each in a run of its own, and the windows
# that the draws covered together with the revision's whole run. The seeds were chosen from 79
# draws on the speed grade's GDS whose windows were listed first (run r12), to reach the most
# windows: the first 15, then the 13 others of that listing that reach a window more (run r19).
# Every revision takes the same 28.
DRC_SEEDS := 41 90 71 82 54 49 57 91 70 44 46 118 75 116 55 \
	72 121 80 68 69 51 63 73 76 110 112 78 127
# Draws side by side, each with its own thread count: DRC_PARALLEL=4 DRC_JOBS=3 keeps 12 cores
# busy. DRC_DRAW names the seeds to draw, all of them by default; the windows are always counted
# over every seed's folder.
DRC_PARALLEL ?= 1
DRC_JOBS ?= $(SIGNOFF_JOBS)
DRC_DRAW ?= $(DRC_SEEDS)
FROZEN_DIE = $(shell sed -n 's/^set frozen_die {\(.*\)}/\1/p' flow/settings.tcl)
DRC_WINDOWS = python3 checks/drc_windows.py --die $(FROZEN_DIE)

# The kit's deck on the windows that no draw reached, as a stand-in for the sign-off DRC there.
# A rule that fires there fails unless it also fires in the drawn windows that sign-off passed.
DRC_UNDRAWN = python3 checks/drc_undrawn.py --deck $(PLATFORM_DIR)/drc/asap7.lydrc --die $(FROZEN_DIE)

# $(call drc_every_window,SUFFIX,CONFIG NAME,FOLDER PREFIX,GDS): drc-seeds-SUFFIX draws the seeds,
# each logged next to its folder, whose copy of the layout (267 MB) is removed since the windows
# are read from its drc folder, and drc-undrawn-SUFFIX checks the windows that neither they nor
# the whole run reached
define drc_every_window
.PHONY: drc-seeds$(1) drc-undrawn$(1)
DRC_RUNS$(1) = $(BUILD)/signoff/$(2) $$(foreach seed,$$(DRC_SEEDS),$(BUILD)/signoff/$(3)_$$(seed))

drc-seeds$(1):
	@$$(if $$(filter-out $$(DRC_SEEDS),$$(DRC_DRAW)),echo "drc-seeds$(1): not in DRC_SEEDS: $$(filter-out $$(DRC_SEEDS),$$(DRC_DRAW))"; exit 1;) \
	status=0; \
	printf '%s\n' $$(DRC_DRAW) | xargs -P $$(DRC_PARALLEL) -I '{}' sh -c \
	  'signoff run signoff/$(2).toml --only drc --seed {} -j $$(DRC_JOBS) --out $(BUILD)/signoff/$(3)_{} \
	     > $(BUILD)/signoff/$(3)_{}.log 2>&1; rc=$$$$?; rm -rf $(BUILD)/signoff/$(3)_{}/layout; echo "seed {}: exit $$$$rc, $$$$(grep -h "^SIGNOFF" $(BUILD)/signoff/$(3)_{}.log)"; exit $$$$rc' \
	  || status=1; \
	$(DRC_WINDOWS) $$(DRC_RUNS$(1)) || status=1; \
	exit $$$$status

drc-undrawn$(1):
	$(DRC_UNDRAWN) --gds $(4) --out $(BUILD)/drc_undrawn$(subst -,_,$(1)) $$(DRC_RUNS$(1))
endef

# The revisions' folders are named in mk/eco.mk and later files, so the GDS is named when the
# recipe runs.
$(eval $(call drc_every_window,,$(TOP),drc_base,$$(BASE_RELEASE)/final.gds))
$(eval $(call drc_every_window,-eco,$(TOP)_eco,drc_eco,$$(ECO_RELEASE)/final.gds))
$(eval $(call drc_every_window,-contested,$(TOP)_contested,drc_contested,$$(CONTESTED_RELEASE)/final.gds))
$(eval $(call drc_every_window,-fast,$(TOP)_fast,drc_fast,$$(FAST_RELEASE)/final.gds))

DRC_UNDRAWN_BAD := tests/cases/drc_undrawn_bad
DRC_UNDRAWN_STALE := tests/cases/drc_undrawn_stale

.PHONY: drc-undrawn-selftest

# The broken case is planted in the base revision's GDS, whose draws stand with every release. The
# stale case names draws of another GDS, a failed draw and a missing one, none of which may count.
drc-undrawn-selftest:
	@mkdir -p $(BUILD)/selftest
	python3 $(DRC_UNDRAWN_BAD)/plant.py $(BASE_RELEASE)/final.gds $(BUILD)/selftest/drc_undrawn_bad.gds
	$(call expect_faults,$(DRC_UNDRAWN_BAD),$(DRC_UNDRAWN) --gds $(BUILD)/selftest/drc_undrawn_bad.gds \
	  --def $(BASE_RELEASE)/final.def --out $(BUILD)/selftest/drc_undrawn_bad $(DRC_RUNS))
	$(call expect_faults,$(DRC_UNDRAWN_STALE),$(DRC_UNDRAWN) --gds $(BASE_RELEASE)/final.gds \
	  --out $(BUILD)/selftest/drc_undrawn_stale $(addprefix $(DRC_UNDRAWN_STALE)/,drc_other drc_failed drc_missing))
