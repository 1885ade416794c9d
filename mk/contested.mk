# Contested-flag revision at 0.941 ns: a functional ECO on a copy of the routed production
# database. Base and production stay as released; the RTL and bench change only in a copy.

.PHONY: contested-source contested contested-views contested-own check-touched-contested

CONTESTED_DIR := $(BUILD)/contested
CONTESTED_SOURCE := $(CONTESTED_DIR)/source
# The reset mend (mk/reset.mk) follows the flag's patch.
CONTESTED_PATCHES := eco/contested/rtl.patch eco/contested/tb.patch $(RESET_PATCHES)
CONTESTED_RTL := $(addprefix $(CONTESTED_SOURCE)/,$(SYNTH_RTL))
CONTESTED_LAYOUT := $(CONTESTED_DIR)/layout
# the contested-flag revision: the flag's ECO with the reset mend (mk/reset.mk)
CONTESTED_RELEASE := $(CONTESTED_DIR)/reset
CONTESTED_VIEWS_DIR := $(CONTESTED_DIR)/views

# Frozen RTL and bench, copied and patched, and the patched RTL synthesized: sign-off's
# equivalence reference
CONTESTED_SYNTH_DIR := $(CONTESTED_DIR)/synth
CONTESTED_SYNTH := $(CONTESTED_SYNTH_DIR)/$(TOP).v
$(eval $(call patched_source,contested,$(CONTESTED_PATCHES)))

# Gate-level patch, from the production netlist
$(CONTESTED_DIR)/patch.tcl: $(ECO_FINAL)/final.odb flow/contested_patch.py flow/netsim.py
	@mkdir -p $(@D)
	python3 flow/contested_patch.py --netlist $(ECO_FINAL)/final.v --liberty $(PLATFORM_DIR)/lib/NLDM \
	  --tcl $@ --report $(CONTESTED_DIR)/patch.txt

# The ECO stage on a copy of the production database
STAMP_VARS_contested_layout := PLATFORM_DIR ECO_PERIOD_PS
$(eval $(call content_stamp,contested_layout,$(ECO_FINAL)/final.odb $(CONTESTED_DIR)/patch.tcl \
	$(BACKEND_SHARED) flow/eco_common.tcl flow/eco_contested.tcl))
$(BUILD)/stamp/contested_layout.sum: $(ECO_FINAL)/final.odb $(CONTESTED_DIR)/patch.tcl

$(CONTESTED_LAYOUT)/final.odb: $(BUILD)/stamp/contested_layout.sum
	@rm -rf $(@D)
	@mkdir -p $(@D)/logs
	$(ECO_ENV) LAYOUT_DIR=$(@D) ECO_IN=$(ECO_FINAL) ECO_PATCH=$(CONTESTED_DIR)/patch.tcl \
	  $(PNR) $(PNR_LOG) $(@D)/logs/eco.log flow/eco_contested.tcl > /dev/null \
	  || { tail -n 20 $(@D)/logs/eco.log; exit 1; }
	$(call merge_gds,$(@D))

$(CONTESTED_LAYOUT)/final.gds: $(CONTESTED_LAYOUT)/final.odb

$(eval $(call reset_stage,contested_reset,$(CONTESTED_LAYOUT),$(CONTESTED_RELEASE),$(ECO_PERIOD_PS)))

$(eval $(call revision_views,$(CONTESTED_RELEASE),$(CONTESTED_VIEWS_DIR),$(ECO_PERIOD_PS),$(RESET_SDC),$(RESET_SDC_SET)))

contested: $(CONTESTED_RELEASE)/final.odb $(CONTESTED_RELEASE)/bumps.toml $(CONTESTED_SYNTH) $(RESET_SYNTH)
contested-views: $(call views_of,$(CONTESTED_VIEWS_DIR))

# Touched instances against the production database before the reset mend, with the same
# denominator, and those of the reset mend alone
check-touched-contested: $(CONTESTED_RELEASE)/final.odb
	$(TOUCHED_CHECK) --base $(CONTESTED_LAYOUT)/final.def --eco $(CONTESTED_RELEASE)/final.def \
	  --list $(CONTESTED_DIR)/touched_reset.txt
	$(TOUCHED_CHECK) --base $(ECO_FINAL)/final.def --eco $(CONTESTED_RELEASE)/final.def \
	  --list $(CONTESTED_DIR)/touched.txt

# The routed netlist against the patched RTL
.PHONY: equiv-contested equiv-confined
equiv-contested: private NETLIST := $(CONTESTED_RELEASE)/final.v
equiv-contested: private EQUIV_DIR := $(BUILD)/equiv_contested
equiv-contested: private SYNTH_RTL := $(CONTESTED_RTL)
equiv-contested: private SYNTH_DIR := $(CONTESTED_SYNTH_DIR)
equiv-contested: $(CONTESTED_RELEASE)/final.odb $(CONTESTED_SYNTH)
	$(EQUIV_COMMAND)

# The routed netlist against the RTL with the reset mend alone, with the flag's output registers
# left out: their inputs are tied low in the netlist's copy, as that RTL ties them. The new registers then
# reach no output, and everything else must still be equal.
CONTESTED_FLAG_PINS := $(foreach bit,27 59 91 123 155,u_output.out_data[$(bit)]$$_DFF_P_/D)
equiv-confined: private NETLIST := $(CONTESTED_RELEASE)/final.v
equiv-confined: private EQUIV_DIR := $(BUILD)/equiv_confined
equiv-confined: private EQUIV_EXTRA := tie_pins '$(CONTESTED_FLAG_PINS)'
equiv-confined: private SYNTH_RTL := $(RESET_RTL)
equiv-confined: private SYNTH_DIR := $(RESET_SYNTH_DIR)
equiv-confined: $(CONTESTED_RELEASE)/final.odb $(RESET_SYNTH)
	$(EQUIV_COMMAND)

# Own checks on the contested-flag revision: touched share, floorplan and scan targets, clock
# tree, SLVT share, a shift through every chain with the new registers, the four-state reset
# check with the patched bench on the patched RTL and on the netlist, and both equivalence proofs
contested-own: contested
	@status=0; \
	for target in check-touched-contested \
	    "check-floorplan FLOORPLAN_DEF=$(CONTESTED_RELEASE)/final.def FLOORPLAN_CHAINS=$(CONTESTED_RELEASE)/scan_chains.txt" \
	    "check-backend BACKEND_DIR=$(CONTESTED_RELEASE)" \
	    "scan-shift NETLIST=$(CONTESTED_RELEASE)/final.v CHAINS=$(CONTESTED_RELEASE)/scan_chains.txt" \
	    "xcheck DESIGN_JSON=eco/contested/design.json" \
	    "xcheck-netlist XCHECK_NETLIST=$(CONTESTED_RELEASE)/final.v DESIGN_JSON=eco/contested/design.json" \
	    equiv-contested equiv-confined; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "contested-own: $$target failed"; status=1; }; \
	done; \
	exit $$status
