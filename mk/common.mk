# Content stamps: a stage reruns when the content of its inputs changes, not their dates.
# $(call content_stamp,NAME,FILES) defines $(BUILD)/stamp/NAME.sum, rewritten only when the
# checksums of FILES (and the make variables named in STAMP_VARS_NAME) differ from the last run.

.PHONY: FORCE
FORCE:

define content_stamp
$(BUILD)/stamp/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(foreach v,$(STAMP_VARS_$(1)),$(v)=$($(v)))"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# The constraints that the layout flow reads from its first stage (kerria_icu.sdc and the files
# that it sources), listed by name so that a stage's inputs are what it reads. The SRAM corner
# model (constraints/sram_model.sdc) is read on top of them by sign-off and by the ECO stages
# that time under it, not by the base's layout stages.
LAYOUT_SDC_SET := constraints/axi_ports.sdc constraints/clocks.sdc constraints/core_ports.sdc \
	constraints/derates.sdc constraints/electrical.sdc constraints/kerria_icu.sdc constraints/modes.sdc
SRAM_MODEL_SDC := constraints/sram_model.sdc

# $(call patched_source,NAME,PATCHES): the frozen RTL and bench, copied to $(BUILD)/NAME/source
# and patched there (make NAME-source), and the patched RTL synthesized as the base was, into
# $(BUILD)/NAME/synth
define patched_source
$$(eval $$(call content_stamp,$(1)_source,$(SYNTH_RTL) $(sort $(wildcard tb/*.sv)) $(2)))

$(BUILD)/$(1)/source/patched: $(BUILD)/stamp/$(1)_source.sum
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	cp -r rtl tb $$(@D)/
	for patch in $(2); do patch -s -p1 --no-backup-if-mismatch -d $$(@D) < $$$$patch || exit 1; done
	@touch $$@

$(1)-source: $(BUILD)/$(1)/source/patched

STAMP_VARS_$(1)_synth := TOP LANES PERIOD_PS
$$(eval $$(call content_stamp,$(1)_synth,$(addprefix $(BUILD)/$(1)/source/,$(SYNTH_RTL)) tools/synth.tcl \
	$(LAYOUT_SDC_SET)))
$(BUILD)/stamp/$(1)_synth.sum: $(BUILD)/$(1)/source/patched

$(BUILD)/$(1)/synth/$(TOP).v: private SYNTH_DIR := $(BUILD)/$(1)/synth
$(BUILD)/$(1)/synth/$(TOP).v: private SYNTH_RTL := $(addprefix $(BUILD)/$(1)/source/,$(SYNTH_RTL))
$(BUILD)/$(1)/synth/$(TOP).v: $(BUILD)/stamp/$(1)_synth.sum
	@mkdir -p $$(SYNTH_DIR)
	$$(SYNTH_COMMAND)
endef
