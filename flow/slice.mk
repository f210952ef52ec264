ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/flow/kit.mk

SLICE := iommu_slice
SLICE_BUILD := $(ROOT)/build/slice
SLICE_FLOW := $(ROOT)/flow/slice
SLICE_SDC := $(ROOT)/constraints/$(SLICE).func.sdc
SLICE_SETTINGS := $(SLICE_FLOW)/settings.tcl
RANGE_ENTRIES ?= 12

SLICE_RTL = $(ROOT)/rtl/common/iommu_pkg.sv $(ROOT)/rtl/common/clock_gate.sv \
  $(sort $(wildcard $(ROOT)/rtl/slice/*.sv))

MACRO_LIBS := $(LIB_DIR)/fakeram7_128x64.lib
MACRO_LEFS := $(LEF_DIR)/fakeram7_128x64.lef

SLICE_ENV = DESIGN=$(SLICE) BUILD=$(SLICE_BUILD) FLOW_DIR=$(ROOT)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
  SETTINGS=$(SLICE_SETTINGS) SDC=$(SLICE_SDC) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' \
  LIBS_SLOW='$(LIBS_SLOW)' LIBS_FAST='$(LIBS_FAST)' LIBS_TYPICAL='$(LIBS_TYPICAL)' \
  DONT_USE='$(DONT_USE_LAYOUT)'

SLICE_COMMON = $(ROOT)/flow/session.tcl $(ROOT)/flow/constrain.tcl $(SLICE_SETTINGS) $(SLICE_SDC) \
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

# timing views, one session a corner
SLICE_CORNERS := slow fast typical
$(eval $(call stamp,$(SLICE_BUILD)/views.inputs,$(SLICE_BUILD)/7_placed.odb $(SLICE_FLOW)/views.tcl $(SLICE_COMMON)))
$(SLICE_BUILD)/views/$(SLICE)_slow.lib: $(SLICE_BUILD)/views.inputs
	@echo 'views'
	@$(foreach corner,$(SLICE_CORNERS),CORNER=$(corner) $(call slice_stage,views,4,views_$(corner)) &&) true

# picture
$(eval $(call stamp,$(SLICE_BUILD)/picture.inputs,$(SLICE_BUILD)/7_placed.odb $(ROOT)/flow/picture.tcl))
$(SLICE_BUILD)/$(SLICE)_placed.png: $(SLICE_BUILD)/picture.inputs
	@echo 'picture'
	@TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' PICTURE_DEF=$(SLICE_BUILD)/7_placed.def PICTURE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(ROOT)/flow/picture.tcl > $(SLICE_BUILD)/logs/picture.log 2>&1

slice-synth: $(SLICE_BUILD)/synth/$(SLICE).v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-taps: $(SLICE_BUILD)/3_taps.odb
slice-power: $(SLICE_BUILD)/4_power.odb
slice-global: $(SLICE_BUILD)/5_global.odb
slice-spares: $(SLICE_BUILD)/6_spares.odb
slice-place: $(SLICE_BUILD)/7_placed.odb
slice-report: $(SLICE_BUILD)/reports/placed_summary_slow.txt
slice-views: $(SLICE_BUILD)/views/$(SLICE)_slow.lib
slice-picture: $(SLICE_BUILD)/$(SLICE)_placed.png

slice-early: $(SLICE_BUILD)/7_placed.odb
	cd $(ROOT) && signoff run signoff/$(SLICE).toml --early $(SLICE_BUILD)/7_placed.def

.PHONY: slice-synth slice-floorplan slice-taps slice-power slice-global slice-spares slice-place \
  slice-report slice-views slice-picture slice-early
