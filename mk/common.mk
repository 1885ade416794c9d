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
