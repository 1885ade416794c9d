# Reset mend on every revision: one reset synchronizer per pin, two plain flops in the clk domain
# (eco/reset). The frozen RTL and bench are patched in a copy, and each revision's routed
# database gets the same functional ECO, flow/eco_reset.tcl, as its last stage (reset_stage,
# called in each revision's file). The contested-flag revision and the speed grade take the
# patch on top of the contested flag's (mk/contested.mk).

.PHONY: reset-source

RESET_PATCHES := eco/reset/rtl.patch eco/reset/tb.patch
# Constraints after the mend, for sign-off and the views: s_axi_aresetn no longer reaches clk
RESET_SDC := constraints/$(TOP)_reset.sdc
RESET_SDC_SET := $(RESET_SDC) constraints/axi_ports_reset.sdc
RESET_DIR := $(BUILD)/reset
RESET_SOURCE := $(RESET_DIR)/source
RESET_RTL := $(addprefix $(RESET_SOURCE)/,$(SYNTH_RTL))

# Frozen RTL and bench, copied and patched, and the patched RTL synthesized: the equivalence
# reference of base and production
RESET_SYNTH_DIR := $(RESET_DIR)/synth
RESET_SYNTH := $(RESET_SYNTH_DIR)/$(TOP).v
$(eval $(call patched_source,reset,$(RESET_PATCHES)))

# $(call reset_stage,NAME,FROM,TO,PERIOD_PS): the ECO on a copy of the routed database in FROM
define reset_stage
STAMP_VARS_$(1) := PLATFORM_DIR
$$(eval $$(call content_stamp,$(1),$(2)/final.odb $(BACKEND_SHARED) flow/eco_common.tcl flow/eco_reset.tcl))
$(BUILD)/stamp/$(1).sum: $(2)/final.odb

$(3)/final.odb: $(BUILD)/stamp/$(1).sum
	@rm -rf $$(@D)
	@mkdir -p $$(@D)/logs
	$(ECO_ENV) PERIOD=$(4) LAYOUT_DIR=$$(@D) ECO_IN=$(2) $(PNR) $(PNR_LOG) $$(@D)/logs/eco.log flow/eco_reset.tcl \
	  > /dev/null || { tail -n 20 $$(@D)/logs/eco.log; exit 1; }
	cp $(2)/scan_chains.txt $$(@D)/
	$$(call merge_gds,$$(@D))

$(3)/final.gds: $(3)/final.odb

# The feed points must come out as the netlist-freeze database's, since M8 and M9 are frozen.
$(3)/bumps.toml: $(3)/final.odb checks/bumps.py
	python3 checks/bumps.py --def $(3)/final.def --pitch 50 --pad 16 --output $$@
endef

# Cells and nets that the mend changed in each revision, from its DEFs before and after the stage
.PHONY: reset-changes
reset-changes:
	@status=0; \
	for pair in "$(BASE_FINAL) $(BASE_RELEASE)" "$(ECO_FINAL) $(ECO_RELEASE)" \
	    "$(CONTESTED_LAYOUT) $(CONTESTED_RELEASE)" "$(FAST_FINAL) $(FAST_RELEASE)"; do \
	  set -- $$pair; echo "== $$2"; \
	  python3 checks/net_changes.py --before $$1/final.def --after $$2/final.def || status=1; \
	done; \
	exit $$status
