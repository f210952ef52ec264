ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/flow/kit.mk

TOP := iommu_top
TOP_BUILD ?= $(ROOT)/build/top
TOP_FLOW := $(ROOT)/flow/top
TOP_SDC := $(ROOT)/constraints/$(TOP).func.sdc
TOP_SETTINGS := $(TOP_FLOW)/settings.tcl
TOP_RTL = $(ROOT)/rtl/common/iommu_pkg.sv $(ROOT)/rtl/common/clock_gate.sv $(ROOT)/rtl/common/reset_sync.sv \
  $(ROOT)/rtl/top/walker_pkg.sv $(sort $(filter-out $(ROOT)/rtl/top/walker_pkg.sv,$(wildcard $(ROOT)/rtl/top/*.sv)))

# slice views
# the top is built from the slice's placed abstract and timing model, so its figures are estimates
SLICE_VIEWS ?= $(ROOT)/build/slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/iommu_slice.lef
SLICE_LIB ?= $(SLICE_VIEWS)/iommu_slice_slow.lib
SLICE_TYPICAL_ONLY ?= $(if $(wildcard $(SLICE_VIEWS)/iommu_slice_fast.lib),0,1)
# the layout may also take SLVT cells, which setup repair uses on the walker's deepest paths
TOP_VT ?= $(VT) SLVT
TOP_SYNTH_LIBS = $(call kit_libs,SS,$(VT)) $(SLICE_LIB)
TOP_LIBS_SLOW = $(call kit_libs,SS,$(TOP_VT)) $(SLICE_LIB)
TOP_CELL_LEFS = $(foreach vt,$(TOP_VT),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_suffix,$(vt))_1x_220121a.lef) $(SLICE_LEF)
TOP_NETLIST ?= $(TOP_BUILD)/synth/$(TOP).v

TOP_ENV = DESIGN=$(TOP) BUILD=$(TOP_BUILD) FLOW_DIR=$(ROOT)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
  SETTINGS=$(TOP_SETTINGS) SDC=$(TOP_SDC) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(TOP_CELL_LEFS)' \
  LIBS_SLOW='$(TOP_LIBS_SLOW)' DONT_USE='$(DONT_USE_LAYOUT)' NETLIST=$(TOP_NETLIST) \
  SLICE_TYPICAL_ONLY=$(SLICE_TYPICAL_ONLY) THREADS=4

# a grade's settings source the level's own, so both are inputs of every stage
TOP_COMMON = $(ROOT)/flow/session.tcl $(ROOT)/flow/constrain.tcl $(sort $(TOP_SETTINGS) $(TOP_SETTINGS_BASE) $(TOP_FLOW)/settings.tcl) $(TOP_SDC) \
  $(PNR_HOOKS) $(TOP_BUILD)/layout.vars

FORCE:
.PHONY: FORCE

# content stamps: a stage runs again only when the hashes of its inputs change
define top_stamp
$(1): $(2) FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define top_values
$(1): FORCE
	@mkdir -p $$(dir $$@)
	@printf '%s\n' $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call top_values,$(TOP_BUILD)/synth.vars,'$(TOP_SYNTH_LIBS)' '$(DONT_USE_SYNTH)' '$(TOP_RTL)' 'SLICE_TYPICAL_ONLY=$(SLICE_TYPICAL_ONLY)'))
$(eval $(call top_values,$(TOP_BUILD)/layout.vars,'$(TOP_LIBS_SLOW)' '$(TOP_CELL_LEFS)' '$(DONT_USE_LAYOUT)' '$(TOP_NETLIST)'))

# synthesis, with the slices as macros of their timing model
$(eval $(call top_stamp,$(TOP_BUILD)/synth.inputs,$(TOP_RTL) $(SLICE_LIB) $(SYNTH_SCRIPT) $(TOP_SDC) $(TOP_BUILD)/synth.vars))
$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/synth.inputs
	@mkdir -p $(TOP_BUILD)/synth $(TOP_BUILD)/logs
	@echo 'top synthesis'
	@SYNTH_TOP=$(TOP) SYNTH_FILES='$(TOP_RTL)' SYNTH_PARAMETERS= \
	SYNTH_SDC=$(TOP_SDC) SYNTH_LIBS='$(TOP_SYNTH_LIBS)' SYNTH_DONT_USE='$(DONT_USE_SYNTH)' \
	SYNTH_RESULTS=$(TOP_BUILD)/synth SYNTH_REPORTS=$(TOP_BUILD)/synth/reports SYNTH_THREADS=4 \
	SLICE_TYPICAL_ONLY=$(SLICE_TYPICAL_ONLY) \
	$(call SYNTH_RUN,$(TOP_BUILD)/synth) > $(TOP_BUILD)/logs/1_synth.log 2>&1 || (tail -30 $(TOP_BUILD)/logs/1_synth.log; false)
	@grep -i -m1 "cells" $(TOP_BUILD)/synth/reports/results.txt

# layout stages, each from the database of the one before
top_stage = $(TOP_ENV) $(call PNR_RUN,$(TOP_FLOW)/$(1).tcl,$(TOP_BUILD)/logs/$(1).log)

$(eval $(call top_stamp,$(TOP_BUILD)/floorplan.inputs,$(TOP_NETLIST) $(SLICE_LEF) $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON)))
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	@mkdir -p $(TOP_BUILD)/logs
	@echo 'top floorplan'
	@$(call top_stage,floorplan)

$(eval $(call top_stamp,$(TOP_BUILD)/taps.inputs,$(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/taps.tcl $(ROOT)/flow/scan_swap.tcl $(TOP_COMMON)))
$(TOP_BUILD)/3_taps.odb: $(TOP_BUILD)/taps.inputs
	@echo 'top taps'
	@$(call top_stage,taps)

$(eval $(call top_stamp,$(TOP_BUILD)/power.inputs,$(TOP_BUILD)/3_taps.odb $(TOP_FLOW)/power.tcl $(TOP_FLOW)/bumps.tcl $(TOP_COMMON)))
$(TOP_BUILD)/4_power.odb: $(TOP_BUILD)/power.inputs
	@echo 'top power'
	@$(call top_stage,power)

$(eval $(call top_stamp,$(TOP_BUILD)/global.inputs,$(TOP_BUILD)/4_power.odb $(TOP_FLOW)/global.tcl $(TOP_FLOW)/spine_drivers.tcl $(TOP_FLOW)/scan_stitch.tcl $(TOP_COMMON)))
$(TOP_BUILD)/5_global.odb: $(TOP_BUILD)/global.inputs
	@echo 'top global'
	@$(call top_stage,global)

$(eval $(call top_stamp,$(TOP_BUILD)/resize.inputs,$(TOP_BUILD)/5_global.odb $(TOP_FLOW)/resize.tcl $(TOP_COMMON)))
$(TOP_BUILD)/6_placed.odb: $(TOP_BUILD)/resize.inputs
	@echo 'top resize'
	@$(call top_stage,resize)

$(eval $(call top_stamp,$(TOP_BUILD)/report.inputs,$(TOP_BUILD)/6_placed.odb $(TOP_FLOW)/report.tcl $(TOP_FLOW)/regions.tcl $(TOP_COMMON)))
$(TOP_BUILD)/reports/placed_summary.txt: $(TOP_BUILD)/report.inputs
	@echo 'top report'
	@$(call top_stage,report)

# bump feed points for the sign-off's power sources
$(TOP_FLOW)/power_sources.toml: $(TOP_BUILD)/4_power.odb
	@cp $(TOP_BUILD)/power_sources.toml $@

# picture
# a script error leaves the gui session open, so the session is bounded
$(TOP_BUILD)/$(TOP)_placed.png: $(TOP_BUILD)/6_placed.odb $(TOP_FLOW)/picture.tcl
	@echo 'top picture'
	@TECH_LEF=$(TECH_LEF) CELL_LEFS='$(TOP_CELL_LEFS)' PICTURE_DEF=$(TOP_BUILD)/6_placed.def PICTURE=$@ \
	QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_splash -threads 4 $(TOP_FLOW)/picture.tcl \
	  > $(TOP_BUILD)/logs/picture.log 2>&1

$(TOP_BUILD)/$(TOP)_routed.png: $(TOP_BUILD)/final/$(TOP).def $(TOP_FLOW)/picture.tcl
	@echo 'top routed picture'
	@TECH_LEF=$(TECH_LEF) CELL_LEFS='$(TOP_CELL_LEFS)' PICTURE_DEF=$(TOP_BUILD)/final/$(TOP).def PICTURE=$@ \
	QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_splash -threads 4 $(TOP_FLOW)/picture.tcl \
	  > $(TOP_BUILD)/logs/picture_routed.log 2>&1

top-synth: $(TOP_BUILD)/synth/$(TOP).v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-taps: $(TOP_BUILD)/3_taps.odb
top-power: $(TOP_BUILD)/4_power.odb
top-global: $(TOP_BUILD)/5_global.odb
top-place: $(TOP_BUILD)/6_placed.odb
top-report: $(TOP_BUILD)/reports/placed_summary.txt
top-sources: $(TOP_FLOW)/power_sources.toml
top-picture: $(TOP_BUILD)/$(TOP)_placed.png
top-routed-picture: $(TOP_BUILD)/$(TOP)_routed.png
.PHONY: top-synth top-floorplan top-taps top-power top-global top-place top-report top-sources top-picture top-routed-picture

# clock tree and routing, timed at the slow and the fast corner
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/iommu_slice_fast.lib
# the slice's mean register latency at each corner, written beside its views
SLICE_CLOCKS = $(basename $(SLICE_LIB)).clock $(basename $(SLICE_LIB_FAST)).clock
TOP_LIBS_FAST = $(call kit_libs,FF,$(TOP_VT)) $(SLICE_LIB_FAST)
TOP_LATE_ENV = $(TOP_ENV) LIBS_FAST='$(TOP_LIBS_FAST)' THREADS=6
top_late_stage = $(TOP_LATE_ENV) $(call PNR_RUN,$(TOP_FLOW)/$(1).tcl,$(TOP_BUILD)/logs/$(1).log)

$(eval $(call top_values,$(TOP_BUILD)/late.vars,'$(TOP_LIBS_FAST)'))

$(eval $(call top_stamp,$(TOP_BUILD)/cts.inputs,$(TOP_BUILD)/6_placed.odb $(SLICE_LIB_FAST) $(SLICE_CLOCKS) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/timing.tcl $(TOP_COMMON) $(TOP_BUILD)/late.vars))
$(TOP_BUILD)/7_cts.odb: $(TOP_BUILD)/cts.inputs
	@echo 'top clock tree'
	@$(call top_late_stage,cts)
	@cat $(TOP_BUILD)/reports/cts_summary.txt

$(eval $(call top_stamp,$(TOP_BUILD)/route.inputs,$(TOP_BUILD)/7_cts.odb $(TOP_FLOW)/route.tcl $(TOP_FLOW)/timing.tcl $(TOP_COMMON) $(TOP_BUILD)/late.vars))
$(TOP_BUILD)/8_route.odb: $(TOP_BUILD)/route.inputs
	@echo 'top route'
	@$(call top_late_stage,route)
	@cat $(TOP_BUILD)/reports/routed_summary.txt
# fixes on the routed wires: the clock trim and the north ports' hold delay
$(eval $(call top_stamp,$(TOP_BUILD)/eco.inputs,$(TOP_BUILD)/8_route.odb $(SLICE_CLOCKS) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/timing.tcl $(TOP_COMMON) $(TOP_BUILD)/late.vars))
$(TOP_BUILD)/9_eco.odb: $(TOP_BUILD)/eco.inputs
	@echo 'top eco'
	@$(call top_late_stage,eco)
	@cat $(TOP_BUILD)/reports/eco_summary.txt
$(TOP_BUILD)/final/$(TOP).def: $(TOP_BUILD)/9_eco.odb ;

# gds, the routed def merged with the cells' and the slice's layout
# the kit ships no layout for the slice's sram, which stays an empty cell there
SLICE_GDS ?= $(ROOT)/build/slice/final/iommu_slice.gds
TOP_CELL_GDS = $(foreach vt,$(TOP_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_suffix,$(vt))_220121a.gds) $(SLICE_GDS)
TOP_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= python3
$(eval $(call top_stamp,$(TOP_BUILD)/gds.inputs,$(TOP_BUILD)/final/$(TOP).def $(TOP_FLOW)/gds.py $(TOP_CELL_GDS) $(SLICE_LEF) $(TOP_LAYER_MAP) $(TOP_BUILD)/layout.vars))
$(TOP_BUILD)/final/$(TOP).gds: $(TOP_BUILD)/gds.inputs
	@echo 'top gds'
	@$(PYTHON_EXE) $(TOP_FLOW)/gds.py --def $(TOP_BUILD)/final/$(TOP).def --technology $(TOP_LAYER_MAP) \
	  --lef $(TECH_LEF) $(TOP_CELL_LEFS) --cells $(TOP_CELL_GDS) --empty fakeram7_128x64 \
	  --output $@ > $(TOP_BUILD)/logs/gds.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/gds.log; false)
	@tail -1 $(TOP_BUILD)/logs/gds.log

top-cts: $(TOP_BUILD)/7_cts.odb
top-route: $(TOP_BUILD)/8_route.odb
top-eco: $(TOP_BUILD)/9_eco.odb
top-gds: $(TOP_BUILD)/final/$(TOP).gds
.PHONY: top-cts top-route top-eco top-gds
