# SRAM corner model (specification, SRAM corner model): the SRAM's derates at each corner, from
# the kit's Liberty and the stages of the SRAM's read and write paths. The committed model in
# constraints/sram_model.sdc and its table in doc/sram_model.rst must be what the generator
# gives on the production database of release 1.2 (round 1).

.PHONY: sram-model sram-model-selftest

MODEL_DIR := $(BUILD)/sram_model
MODEL_SOURCE := $(ECO_DIR)/round1
SRAM_MODEL_TABLE := doc/sram_model.rst
SRAM_MODEL = python3 flow/sram_model.py --source "the production database, round 1"
MODEL_REPORTS := $(foreach side,read write,$(foreach corner,tt ss ff,$(MODEL_DIR)/$(side)_$(corner).rpt))

$(MODEL_REPORTS) &: $(MODEL_SOURCE)/final.odb $(MODEL_SOURCE)/final.spef flow/sram_paths.tcl $(BACKEND_SHARED) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*)
	@mkdir -p $(MODEL_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(MODEL_DIR) THREADS=$(THREADS) SDC_FILE=$(LAYOUT_SDC) \
	  PERIOD=$(ECO_PERIOD_PS) SIGNOFF_MODE=impl BACKEND_HOOK=$(PNR_BACKEND_HOOK) \
	  MODEL_DB=$(MODEL_SOURCE)/final.odb MODEL_SPEF=$(MODEL_SOURCE)/final.spef \
	  $(PNR) $(PNR_LOG) $(MODEL_DIR)/paths.log flow/sram_paths.tcl > /dev/null \
	  || { tail -n 20 $(MODEL_DIR)/paths.log; exit 1; }

$(MODEL_DIR)/sram_model.sdc $(MODEL_DIR)/sram_model.rst &: $(MODEL_REPORTS) flow/sram_model.py
	$(SRAM_MODEL) --reports $(MODEL_DIR) \
	  --sdc $(MODEL_DIR)/sram_model.sdc --table $(MODEL_DIR)/sram_model.rst | tee $(MODEL_DIR)/factors.txt

# The committed model must be the generator's output.
define model_matches
	@cmp -s $(1) $(2) || { diff $(1) $(2) | head -n 20; echo "$(1) is not what flow/sram_model.py gives ($(2))"; exit 1; }
endef

sram-model: $(MODEL_DIR)/sram_model.sdc $(MODEL_DIR)/sram_model.rst
	$(call model_matches,$(SRAM_MODEL_SDC),$(MODEL_DIR)/sram_model.sdc)
	$(call model_matches,$(SRAM_MODEL_TABLE),$(MODEL_DIR)/sram_model.rst)
	@echo "sram-model: $(SRAM_MODEL_SDC) and $(SRAM_MODEL_TABLE) are the generator's"

# Broken cases: a model edited by hand must not pass, and a report line that the generator
# cannot read must stop it.
sram-model-selftest: $(MODEL_DIR)/sram_model.sdc
	@mkdir -p $(BUILD)/selftest
	sed 's/^\(    SS { set sram_model {\)[0-9.]*/\10.950/' $(SRAM_MODEL_SDC) > $(BUILD)/selftest/sram_model_edited.sdc
	@if $(MAKE) --no-print-directory sram-model SRAM_MODEL_SDC=$(BUILD)/selftest/sram_model_edited.sdc \
	    > $(BUILD)/selftest/sram_model_edited.log 2>&1; then \
	  echo "sram-model-selftest: an edited model passed"; exit 1; fi
	@grep -q "is not what flow/sram_model.py gives" $(BUILD)/selftest/sram_model_edited.log
	@rm -rf $(BUILD)/selftest/sram_model_bad
	@mkdir -p $(BUILD)/selftest/sram_model_bad
	cp $(MODEL_REPORTS) $(BUILD)/selftest/sram_model_bad/
	sed '0,/\(\.[0-9]* \)\^ \(.*\/Y (\)/s//\1? \2/' $(MODEL_DIR)/read_tt.rpt > $(BUILD)/selftest/sram_model_bad/read_tt.rpt
	@if $(SRAM_MODEL) --reports $(BUILD)/selftest/sram_model_bad \
	    --sdc $(BUILD)/selftest/sram_model_bad.sdc --table $(BUILD)/selftest/sram_model_bad.rst \
	    > $(BUILD)/selftest/sram_model_bad.log 2>&1; then \
	  echo "sram-model-selftest: an unreadable report passed"; exit 1; fi
	@cat $(BUILD)/selftest/sram_model_bad.log
	@echo "sram-model-selftest: the edited model and the unreadable report both failed"
