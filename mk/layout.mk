# Layout: floorplan, power grid and placement, each stage from the previous one's database

.PHONY: floorplan pdn place layout-image check-floorplan check-floorplan-selftest

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_DIR := $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= constraints/$(TOP).sdc
LAYOUT_VIEWER ?= openroad -no_splash -exit
LAYOUT_SHARED := flow/settings.tcl flow/common.tcl
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) THREADS=$(THREADS) \
	NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) PERIOD=$(PERIOD_PS) SIGNOFF_MODE=impl \
	PLACE_REPORT_HOOK=$(PNR_PLACE_HOOK) BACKEND_HOOK=$(PNR_BACKEND_HOOK)

# stage name, script, and the database that it writes if not named after the stage
define layout_stage
$(LAYOUT_DIR)/$(or $(3),$(1)).odb: $(BUILD)/stamp/$(1).sum
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@start=$$$$(date +%s); \
	$(LAYOUT_ENV) $(PNR) $(PNR_LOG) $(LAYOUT_DIR)/logs/$(1).log $(2) > /dev/null \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee $(LAYOUT_DIR)/reports/$(1)_runtime.txt
endef

STAMP_VARS_floorplan := PLATFORM_DIR THREADS
$(eval $(call content_stamp,floorplan,$(LAYOUT_NETLIST) $(LAYOUT_SHARED) flow/floorplan.tcl flow/scan_swap.tcl))
$(BUILD)/stamp/floorplan.sum: $(LAYOUT_NETLIST)
$(eval $(call layout_stage,floorplan,flow/floorplan.tcl))

STAMP_VARS_pdn := PLATFORM_DIR THREADS
$(eval $(call content_stamp,pdn,$(LAYOUT_DIR)/floorplan.odb $(LAYOUT_SHARED) flow/pdn.tcl))
$(BUILD)/stamp/pdn.sum: $(LAYOUT_DIR)/floorplan.odb
$(eval $(call layout_stage,pdn,flow/pdn.tcl))

STAMP_VARS_place := PLATFORM_DIR THREADS PERIOD_PS
$(eval $(call content_stamp,place,$(LAYOUT_DIR)/pdn.odb $(LAYOUT_SHARED) flow/place.tcl flow/scan_stitch.tcl \
	$(PNR_PLACE_HOOK) $(LAYOUT_SDC_SET)))
$(BUILD)/stamp/place.sum: $(LAYOUT_DIR)/pdn.odb
$(eval $(call layout_stage,place,flow/place.tcl))

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) \
	  IMAGE_DEF=$(LAYOUT_DIR)/place.def IMAGE_FILE=$(abspath $@) \
	  $(LAYOUT_VIEWER) flow/image.tcl > $(LAYOUT_DIR)/logs/image.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/image.log; exit 1; }

floorplan: $(LAYOUT_DIR)/floorplan.odb
pdn: $(LAYOUT_DIR)/pdn.odb
place: $(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/place.png
layout-image: $(LAYOUT_DIR)/place.png

# Floorplan and scan targets held against the placed design
FLOORPLAN_CHECK = python3 checks/floorplan_check.py \
	$(foreach lef,fakeram_256x64 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
	  asap7sc7p5t_28_SL_1x_220121a,--lef $(PLATFORM_DIR)/lef/$(lef).lef)
FLOORPLAN_BAD := tests/cases/floorplan_bad

# FLOORPLAN_DEF and FLOORPLAN_CHAINS hold another layout to them, such as the production one.
FLOORPLAN_DEF ?= $(LAYOUT_DIR)/place.def
FLOORPLAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt

check-floorplan: $(if $(filter $(LAYOUT_DIR)/place.def,$(FLOORPLAN_DEF)),$(LAYOUT_DIR)/place.odb)
	$(FLOORPLAN_CHECK) --settings flow/settings.tcl --def $(FLOORPLAN_DEF) \
	  --floorplan-def $(LAYOUT_DIR)/floorplan.def --chains $(FLOORPLAN_CHAINS)

# The broken case must fail, and on exactly the faults that it was made with
check-floorplan-selftest:
	@mkdir -p $(BUILD)
	@if $(FLOORPLAN_CHECK) --settings $(FLOORPLAN_BAD)/settings.tcl --def $(FLOORPLAN_BAD)/place.def \
	    --chains $(FLOORPLAN_BAD)/scan_chains.txt > $(BUILD)/floorplan_selftest.log 2>&1; then \
	  cat $(BUILD)/floorplan_selftest.log; echo "check-floorplan-selftest: the broken case passed"; exit 1; fi
	@grep '^FAIL [a-z_]*:' $(BUILD)/floorplan_selftest.log | cut -d: -f1 | cut -c6- | sort > $(BUILD)/floorplan_selftest.faults
	@if ! sort $(FLOORPLAN_BAD)/expected_faults.txt | cmp -s - $(BUILD)/floorplan_selftest.faults; then \
	  cat $(BUILD)/floorplan_selftest.log; echo "check-floorplan-selftest: faults differ from $(FLOORPLAN_BAD)/expected_faults.txt"; exit 1; fi
	@echo "check-floorplan-selftest: the broken case failed on $$(paste -sd' ' $(BUILD)/floorplan_selftest.faults)"
