# Synthesis and equivalence with the RTL

.PHONY: synth equiv

# one stamp per output folder, so that trial builds elsewhere leave build/synth alone
SYNTH_STAMP := $(subst /,-,$(patsubst $(BUILD)/%,%,$(SYNTH_DIR)))
STAMP_VARS_$(SYNTH_STAMP) := TOP LANES PERIOD_PS
$(eval $(call content_stamp,$(SYNTH_STAMP),$(SYNTH_INPUTS)))

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(BUILD)/stamp/$(SYNTH_STAMP).sum
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_COMMAND)
	@cat $(SYNTH_DIR)/figures.txt

# make equiv NETLIST=FILE proves another netlist, such as the placed one with scan.
NETLIST ?= $(SYNTH_NETLIST)

equiv: $(if $(filter $(SYNTH_NETLIST),$(NETLIST)),$(SYNTH_NETLIST))
	@test -f $(NETLIST) || { echo "equiv: no netlist $(NETLIST)"; exit 1; }
	$(EQUIV_COMMAND)
