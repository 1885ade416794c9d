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
