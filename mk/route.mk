# Layout from the clock tree to the hand-off views, each stage from the previous one's database

.PHONY: cts groute route finish views check-backend check-backend-selftest

BACKEND_SHARED := $(LAYOUT_SHARED) flow/backend.tcl $(PNR_BACKEND_HOOK) $(LAYOUT_SDC_SET)

STAMP_VARS_cts := PLATFORM_DIR THREADS PERIOD_PS
$(eval $(call content_stamp,cts,$(LAYOUT_DIR)/place.odb $(BACKEND_SHARED) flow/cts.tcl))
$(BUILD)/stamp/cts.sum: $(LAYOUT_DIR)/place.odb
$(eval $(call layout_stage,cts,flow/cts.tcl))

STAMP_VARS_groute := PLATFORM_DIR THREADS PERIOD_PS
$(eval $(call content_stamp,groute,$(LAYOUT_DIR)/cts.odb $(BACKEND_SHARED) flow/global_route.tcl))
$(BUILD)/stamp/groute.sum: $(LAYOUT_DIR)/cts.odb
$(eval $(call layout_stage,groute,flow/global_route.tcl))

# The router's result depends on its thread count, so detailed routing runs on a fixed one.
ROUTE_THREADS := 8
$(LAYOUT_DIR)/route.odb: override THREADS := $(ROUTE_THREADS)
STAMP_VARS_route := PLATFORM_DIR PERIOD_PS
$(eval $(call content_stamp,route,$(LAYOUT_DIR)/groute.odb $(BACKEND_SHARED) flow/route.tcl))
$(BUILD)/stamp/route.sum: $(LAYOUT_DIR)/groute.odb
$(eval $(call layout_stage,route,flow/route.tcl))

STAMP_VARS_finish := PLATFORM_DIR THREADS PERIOD_PS
$(eval $(call content_stamp,finish,$(LAYOUT_DIR)/route.odb $(BACKEND_SHARED) flow/finish.tcl))
$(BUILD)/stamp/finish.sum: $(LAYOUT_DIR)/route.odb
$(eval $(call layout_stage,finish,flow/finish.tcl,final))

# GDS: the final DEF with the cells' layouts, streamed by KLayout with the platform's
# layer map. The SRAMs have no layout in the kit and stay as references.
GDS_LEFS := $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
	asap7sc7p5t_28_SL_1x_220121a fakeram_256x64,$(PLATFORM_DIR)/lef/$(lef).lef)
GDS_CELLS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# $(call merge_gds,LAYOUT_DIR): the GDS of that folder's final DEF
define merge_gds
	@mkdir -p $(1)/logs
	klayout -zz -r flow/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	  -rd cells="$(GDS_CELLS)" -rd design=$(TOP) -rd def_file=$(1)/final.def -rd gds_file=$(1)/final.gds \
	  -rd empty_allowed='^fakeram_' > $(1)/logs/gds.log 2>&1 || { tail -n 20 $(1)/logs/gds.log; exit 1; }
	@grep '^merge_gds' $(1)/logs/gds.log
endef

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb flow/merge_gds.py
	$(call merge_gds,$(LAYOUT_DIR))

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.odb flow/final_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) \
	  IMAGE_DEF=$(LAYOUT_DIR)/final.def IMAGE_FILE=$(abspath $@) IMAGE_PIXELS=800 \
	  $(LAYOUT_VIEWER) flow/final_image.tcl > $(LAYOUT_DIR)/logs/final_image.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/final_image.log; exit 1; }

# Hand-off views of a revision, each from a session of its own: GDS, LEF, netlist, SDC per
# mode, and SPEF and Liberty per corner
VIEWS_CORNERS := ss tt ff
views_of = $(foreach name,$(TOP).gds $(TOP).lef $(TOP).v $(TOP)_func.sdc $(TOP)_shift.sdc $(TOP)_sram_model.sdc \
	$(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef),$(1)/$(name))

# $(call view_session,VIEW,LAYOUT_DIR,VIEWS_DIR,PERIOD_PS,SDC): a mode or a corner
define view_session
	@mkdir -p $(3) $(2)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(2) THREADS=$(THREADS) SDC_FILE=$(5) \
	  BACKEND_HOOK=$(PNR_BACKEND_HOOK) PERIOD=$(4) VIEWS_DIR=$(3) VIEW_SDC=$(2)/views/$(TOP)_func_undriven.sdc \
	  VIEW=$(1) $(PNR) $(PNR_LOG) $(2)/logs/views_$(1).log flow/views.tcl > /dev/null \
	  || { tail -n 20 $(2)/logs/views_$(1).log; exit 1; }
endef

# $(call revision_views,LAYOUT_DIR,VIEWS_DIR,PERIOD_PS,SDC,SDC_FILES)
# The timing models are written from the functional constraints without set_driving_cell,
# which would count the port driver into every arc.
define revision_views
$(2)/$(TOP)_func.sdc $(2)/$(TOP).lef &: $(1)/final.odb flow/views.tcl $(BACKEND_SHARED) $(5)
	$$(call view_session,func,$(1),$(2),$(3),$(4))

$(2)/$(TOP)_shift.sdc: $(1)/final.odb flow/views.tcl $(BACKEND_SHARED) $(5)
	$$(call view_session,shift,$(1),$(2),$(3),$(4))

$(1)/views/$(TOP)_func_undriven.sdc: $(2)/$(TOP)_func.sdc
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$(2)/$(TOP)_%.lib $(2)/$(TOP)_%.spef: $(1)/final.odb flow/views.tcl $(BACKEND_SHARED) $(5) $(1)/views/$(TOP)_func_undriven.sdc
	$$(call view_session,$$*,$(1),$(2),$(3),$(4))

$(2)/$(TOP).v: $(1)/final.odb
	@mkdir -p $$(@D)
	cp $(1)/final.v $$@

# The SRAM corner model, read after a mode's constraints with SIGNOFF_CORNER set
$(2)/$(TOP)_sram_model.sdc: $(SRAM_MODEL_SDC)
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(TOP).gds: $(1)/final.gds
	@mkdir -p $$(@D)
	cp $(1)/final.gds $$@
endef

# Base revision, at 0.980 ns: its views are the base stepping's (mk/base.mk).
VIEWS_DIR := $(BUILD)/views

# Supply feed points for sign-off's [power] sources, from the M9 straps of the final DEF
$(LAYOUT_DIR)/bumps.toml: $(LAYOUT_DIR)/final.odb checks/bumps.py
	python3 checks/bumps.py --def $(LAYOUT_DIR)/final.def --pitch 50 --pad 16 --output $@

# Clock tree, SLVT share and utilization held against the final layout
CLOCK_CHECK = python3 checks/clock_check.py --settings flow/settings.tcl
CELLS_CHECK = python3 checks/cells_check.py --settings flow/settings.tcl \
	$(foreach lef,fakeram_256x64 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
	  asap7sc7p5t_28_SL_1x_220121a,--lef $(PLATFORM_DIR)/lef/$(lef).lef)

# BACKEND_DIR holds another final layout to them, such as the production one.
BACKEND_DIR ?= $(LAYOUT_DIR)

check-backend: $(BACKEND_DIR)/final.odb
	$(CLOCK_CHECK) --report $(BACKEND_DIR)/reports/finish_clocks.txt
	$(CELLS_CHECK) --def $(BACKEND_DIR)/final.def --floorplan-def $(LAYOUT_DIR)/floorplan.def

# Each broken case must fail, and on exactly the faults that it was made with.
# case folder, check command
define expect_faults
	@mkdir -p $(BUILD)/selftest
	@if $(2) > $(BUILD)/selftest/$(notdir $(1)).log 2>&1; then \
	  cat $(BUILD)/selftest/$(notdir $(1)).log; echo "$@: $(1) passed"; exit 1; fi
	@sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(BUILD)/selftest/$(notdir $(1)).log | grep -v '^run$$' | sort \
	  > $(BUILD)/selftest/$(notdir $(1)).faults
	@if ! sort $(1)/expected_faults.txt | cmp -s - $(BUILD)/selftest/$(notdir $(1)).faults; then \
	  cat $(BUILD)/selftest/$(notdir $(1)).log; echo "$@: faults differ from $(1)/expected_faults.txt"; exit 1; fi
	@echo "$@: $(1) failed on $$(paste -sd, $(BUILD)/selftest/$(notdir $(1)).faults)"
endef

check-backend-selftest:
	$(call expect_faults,tests/cases/clock_bad,$(CLOCK_CHECK) --report tests/cases/clock_bad/clocks.txt)
	$(call expect_faults,tests/cases/cells_bad,$(CELLS_CHECK) --def tests/cases/cells_bad/final.def \
	  --floorplan-def tests/cases/cells_bad/floorplan.def)

cts: $(LAYOUT_DIR)/cts.odb
groute: $(LAYOUT_DIR)/groute.odb
route: $(LAYOUT_DIR)/route.odb
finish: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.png $(LAYOUT_DIR)/bumps.toml
views: $(call views_of,$(VIEWS_DIR))

# The sign-off configuration takes its supply feed points from a committed copy of the bump list
signoff/$(TOP).power.toml: $(LAYOUT_DIR)/bumps.toml
	cp $< $@

.PHONY: power-sources
power-sources: signoff/$(TOP).power.toml
