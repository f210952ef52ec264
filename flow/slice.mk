ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/flow/kit.mk

SLICE := iommu_slice
SLICE_BUILD := $(ROOT)/build/slice
SLICE_FLOW := $(ROOT)/flow/slice
SLICE_SDC := $(ROOT)/constraints/$(SLICE).func.sdc
SLICE_SETTINGS := $(SLICE_FLOW)/settings.tcl
RANGE_ENTRIES ?= 16

SLICE_RTL = $(ROOT)/rtl/common/iommu_pkg.sv $(ROOT)/rtl/common/clock_gate.sv \
  $(sort $(wildcard $(ROOT)/rtl/slice/*.sv))

MACRO_LIBS := $(LIB_DIR)/fakeram7_128x64.lib
MACRO_LEFS := $(LEF_DIR)/fakeram7_128x64.lef

SLICE_ENV = DESIGN=$(SLICE) BUILD=$(SLICE_BUILD) FLOW_DIR=$(ROOT)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
  SETTINGS=$(SLICE_SETTINGS) SDC=$(SLICE_SDC) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' \
  LIBS_SLOW='$(LIBS_SLOW)' LIBS_FAST='$(LIBS_FAST)' LIBS_TYPICAL='$(LIBS_TYPICAL)' \
  DONT_USE='$(DONT_USE_LAYOUT)'

# a grade's settings source the level's own, so both are inputs of every stage
SLICE_COMMON = $(ROOT)/flow/session.tcl $(ROOT)/flow/constrain.tcl $(sort $(SLICE_SETTINGS) $(SLICE_FLOW)/settings.tcl) $(SLICE_SDC) \
  $(PNR_HOOKS) $(SLICE_BUILD)/layout.vars

.DELETE_ON_ERROR:
FORCE:
.PHONY: FORCE

# content stamps: a stage runs again only when the hashes of its inputs change
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define values
$(1): FORCE
	@mkdir -p $$(dir $$@)
	@printf '%s\n' $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call values,$(SLICE_BUILD)/synth.vars,'RANGE_ENTRIES=$(RANGE_ENTRIES)' '$(LIBS_SLOW)' '$(DONT_USE_SYNTH)' '$(SLICE_RTL)'))
$(eval $(call values,$(SLICE_BUILD)/layout.vars,'$(LIBS_SLOW)' '$(LIBS_FAST)' '$(LIBS_TYPICAL)' '$(CELL_LEFS)' '$(DONT_USE_LAYOUT)'))

# synthesis
$(eval $(call stamp,$(SLICE_BUILD)/synth.inputs,$(SLICE_RTL) $(SYNTH_SCRIPT) $(SLICE_SDC) $(SLICE_BUILD)/synth.vars))
$(SLICE_BUILD)/synth/$(SLICE).v: $(SLICE_BUILD)/synth.inputs
	@mkdir -p $(SLICE_BUILD)/synth $(SLICE_BUILD)/logs
	@echo 'synthesis'
	@SYNTH_TOP=$(SLICE) SYNTH_FILES='$(SLICE_RTL)' SYNTH_PARAMETERS='RANGE_ENTRIES=$(RANGE_ENTRIES)' \
	SYNTH_SDC=$(SLICE_SDC) SYNTH_LIBS='$(LIBS_SLOW)' SYNTH_DONT_USE='$(DONT_USE_SYNTH)' \
	SYNTH_RESULTS=$(SLICE_BUILD)/synth SYNTH_REPORTS=$(SLICE_BUILD)/synth/reports \
	$(call SYNTH_RUN,$(SLICE_BUILD)/synth) > $(SLICE_BUILD)/logs/1_synth.log 2>&1 || (tail -30 $(SLICE_BUILD)/logs/1_synth.log; false)
	@grep -i -m1 "cells" $(SLICE_BUILD)/synth/reports/results.txt

# layout stages, each from the database of the one before
slice_stage = $(SLICE_ENV) THREADS=$(2) $(call PNR_CHECKED_RUN,$(SLICE_FLOW)/$(1).tcl,$(SLICE_BUILD)/logs/$(if $(3),$(3),$(1)).log)

$(eval $(call stamp,$(SLICE_BUILD)/floorplan.inputs,$(SLICE_BUILD)/synth/$(SLICE).v $(SLICE_FLOW)/floorplan.tcl $(SLICE_COMMON)))
$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/floorplan.inputs
	@echo 'floorplan'
	@$(call slice_stage,floorplan,4)

$(eval $(call stamp,$(SLICE_BUILD)/taps.inputs,$(SLICE_BUILD)/2_floorplan.odb $(SLICE_FLOW)/taps.tcl $(ROOT)/flow/scan_swap.tcl $(SLICE_COMMON)))
$(SLICE_BUILD)/3_taps.odb: $(SLICE_BUILD)/taps.inputs
	@echo 'taps'
	@$(call slice_stage,taps,4)

$(eval $(call stamp,$(SLICE_BUILD)/power.inputs,$(SLICE_BUILD)/3_taps.odb $(SLICE_FLOW)/power.tcl $(SLICE_COMMON)))
$(SLICE_BUILD)/4_power.odb: $(SLICE_BUILD)/power.inputs
	@echo 'power'
	@$(call slice_stage,power,4)

$(eval $(call stamp,$(SLICE_BUILD)/global.inputs,$(SLICE_BUILD)/4_power.odb $(SLICE_FLOW)/global.tcl $(ROOT)/flow/scan_stitch.tcl $(SLICE_COMMON)))
$(SLICE_BUILD)/5_global.odb: $(SLICE_BUILD)/global.inputs
	@echo 'global'
	@$(call slice_stage,global,8)

$(eval $(call stamp,$(SLICE_BUILD)/spares.inputs,$(SLICE_BUILD)/5_global.odb $(SLICE_FLOW)/spares.tcl $(ROOT)/flow/spares.tcl $(SLICE_COMMON)))
$(SLICE_BUILD)/6_spares.odb: $(SLICE_BUILD)/spares.inputs
	@echo 'spares'
	@$(call slice_stage,spares,4)

$(eval $(call stamp,$(SLICE_BUILD)/resize.inputs,$(SLICE_BUILD)/6_spares.odb $(SLICE_FLOW)/resize.tcl $(SLICE_COMMON)))
$(SLICE_BUILD)/7_placed.odb: $(SLICE_BUILD)/resize.inputs
	@echo 'resize'
	@$(call slice_stage,resize,8)

$(eval $(call stamp,$(SLICE_BUILD)/report.inputs,$(SLICE_BUILD)/7_placed.odb $(SLICE_FLOW)/report.tcl $(SLICE_COMMON)))
$(SLICE_BUILD)/reports/placed_summary_slow.txt: $(SLICE_BUILD)/report.inputs
	@echo 'report'
	@$(foreach corner,slow fast,CORNER=$(corner) $(call slice_stage,report,4,report_$(corner)) &&) true

$(eval $(call stamp,$(SLICE_BUILD)/cts.inputs,$(SLICE_BUILD)/7_placed.odb $(SLICE_FLOW)/cts.tcl $(SLICE_COMMON)))
$(SLICE_BUILD)/8_cts.odb: $(SLICE_BUILD)/cts.inputs
	@echo 'clock tree'
	@$(call slice_stage,cts,8)

$(eval $(call stamp,$(SLICE_BUILD)/route.inputs,$(SLICE_BUILD)/8_cts.odb $(SLICE_FLOW)/route.tcl $(SLICE_COMMON)))
$(SLICE_BUILD)/9_route.odb: $(SLICE_BUILD)/route.inputs
	@echo 'route'
	@$(call slice_stage,route,8)
$(SLICE_BUILD)/final/$(SLICE).def: $(SLICE_BUILD)/9_route.odb ;

# gds, the routed def merged with the cells' layout
# the kit ships no layout for the sram, which stays an empty cell
SLICE_CELL_GDS = $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_suffix,$(vt))_220121a.gds)
PYTHON_EXE ?= python3
SLICE_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
$(eval $(call stamp,$(SLICE_BUILD)/gds.inputs,$(SLICE_BUILD)/final/$(SLICE).def $(SLICE_FLOW)/gds.py $(SLICE_CELL_GDS) $(SLICE_LAYER_MAP) $(SLICE_BUILD)/layout.vars))
$(SLICE_BUILD)/final/$(SLICE).gds: $(SLICE_BUILD)/gds.inputs
	@echo 'gds'
	@$(PYTHON_EXE) $(SLICE_FLOW)/gds.py --def $(SLICE_BUILD)/final/$(SLICE).def --technology $(SLICE_LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEFS) --cells $(SLICE_CELL_GDS) --empty '$(notdir $(basename $(MACRO_LEFS)))' \
	  --output $@ > $(SLICE_BUILD)/logs/gds.log 2>&1 || (tail -20 $(SLICE_BUILD)/logs/gds.log; false)
	@tail -1 $(SLICE_BUILD)/logs/gds.log

# timing views and hand-off files from the routed slice, one session a corner
SLICE_CORNERS := slow fast typical
$(eval $(call stamp,$(SLICE_BUILD)/views.inputs,$(SLICE_BUILD)/9_route.odb $(SLICE_FLOW)/handoff.tcl $(SLICE_COMMON)))
$(SLICE_BUILD)/views/$(SLICE)_slow.lib: $(SLICE_BUILD)/views.inputs
	@echo 'views'
	@$(foreach corner,$(SLICE_CORNERS),CORNER=$(corner) $(call slice_stage,handoff,4,views_$(corner)) &&) true

# picture
$(eval $(call stamp,$(SLICE_BUILD)/picture.inputs,$(SLICE_BUILD)/7_placed.odb $(ROOT)/flow/picture.tcl))
$(SLICE_BUILD)/$(SLICE)_placed.png: $(SLICE_BUILD)/picture.inputs
	@echo 'picture'
	@TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' PICTURE_DEF=$(SLICE_BUILD)/7_placed.def PICTURE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(ROOT)/flow/picture.tcl > $(SLICE_BUILD)/logs/picture.log 2>&1

$(SLICE_BUILD)/$(SLICE)_routed.png: $(SLICE_BUILD)/final/$(SLICE).gds $(ROOT)/flow/picture.tcl
	@echo 'routed picture'
	@TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' PICTURE_DEF=$(SLICE_BUILD)/final/$(SLICE).def PICTURE=$@ \
	QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_splash -exit $(ROOT)/flow/picture.tcl > $(SLICE_BUILD)/logs/picture_routed.log 2>&1

# equivalence, placed netlist against the rtl
SLICE_EQUIV := $(ROOT)/build/equiv/slice
$(eval $(call stamp,$(SLICE_EQUIV).inputs,$(SLICE_BUILD)/5_global.odb $(SLICE_RTL) $(SLICE_BUILD)/synth.vars $(EQUIV_SCRIPT)))
$(SLICE_EQUIV)/verdict.txt: $(SLICE_EQUIV).inputs
	@echo 'equivalence'
	@rm -f $@ && mkdir -p $(SLICE_EQUIV)
	@EQUIV_TOP=$(SLICE) EQUIV_FILES='$(SLICE_RTL)' EQUIV_PARAMETERS='RANGE_ENTRIES=$(RANGE_ENTRIES)' \
	EQUIV_LIBS='$(LIBS_SLOW)' EQUIV_NETLIST=$(SLICE_BUILD)/5_global.v EQUIV_HINTS=$(SLICE_BUILD)/synth/stages \
	EQUIV_CLOCKS=clk EQUIV_HELD=scan_en=0 EQUIV_DROPPED=scan_out \
	$(call EQUIV_JOB,$(SLICE_EQUIV)) > $(SLICE_EQUIV)/job.log 2>&1 || (tail -20 $(SLICE_EQUIV)/job.log; false)
	@cd $$(realpath $(SLICE_EQUIV)) && $(call EQUIV_RUN,job.yaml) > run.log 2>&1 || (tail -5 run.log; false)
	@tail -1 $(SLICE_EQUIV)/run.log | tee $@

slice-equiv: $(SLICE_EQUIV)/verdict.txt
.PHONY: slice-equiv

slice-synth: $(SLICE_BUILD)/synth/$(SLICE).v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-taps: $(SLICE_BUILD)/3_taps.odb
slice-power: $(SLICE_BUILD)/4_power.odb
slice-global: $(SLICE_BUILD)/5_global.odb
slice-spares: $(SLICE_BUILD)/6_spares.odb
slice-place: $(SLICE_BUILD)/7_placed.odb
slice-report: $(SLICE_BUILD)/reports/placed_summary_slow.txt
slice-cts: $(SLICE_BUILD)/8_cts.odb
slice-route: $(SLICE_BUILD)/9_route.odb
slice-gds: $(SLICE_BUILD)/final/$(SLICE).gds
slice-views: $(SLICE_BUILD)/views/$(SLICE)_slow.lib
slice-picture: $(SLICE_BUILD)/$(SLICE)_placed.png
slice-routed-picture: $(SLICE_BUILD)/$(SLICE)_routed.png

slice-early: $(SLICE_BUILD)/7_placed.odb
	cd $(ROOT) && signoff run signoff/$(SLICE).toml --early $(SLICE_BUILD)/7_placed.def

.PHONY: slice-synth slice-floorplan slice-taps slice-power slice-global slice-spares slice-place \
  slice-report slice-cts slice-route slice-gds slice-views slice-picture slice-routed-picture slice-early
