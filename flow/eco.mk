ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_LAYOUT_GOAL := $(.DEFAULT_GOAL)
include $(ROOT)/tools/tools.mk
include $(ROOT)/flow/kit.mk

ECO_SRC ?= $(ROOT)/build/eco/src
ECO_SOURCES_MK ?= $(ROOT)/flow/eco_sources.mk
include $(ECO_SOURCES_MK)

ECO_DESIGN := iommu_slice
ECO_BUILD ?= $(ROOT)/build/eco/slice
ECO_FLOW := $(ROOT)/flow/eco
ECO_START := $(ROOT)/build/slice/9_route.odb
ECO_START_DEF := $(ROOT)/build/slice/final/$(ECO_DESIGN).def
ECO_SDC := $(ROOT)/constraints/$(ECO_DESIGN).func.sdc
ECO_SETTINGS := $(ROOT)/flow/eco/settings.tcl
ECO_START_SYNTH := $(ROOT)/build/slice/synth
ECO_HOOKS := $(ROOT)/tools/eco_hooks.tcl
ECO_RANGE_ENTRIES ?= 16
PYTHON_EXE ?= python3

# the patched sources exist only once eco-sources has run, so the list is expanded in recipes alone
ECO_RTL = $(ECO_SRC)/rtl/common/iommu_pkg.sv $(ECO_SRC)/rtl/common/clock_gate.sv \
  $(sort $(wildcard $(ECO_SRC)/rtl/slice/*.sv))

ECO_MACRO_LIBS := $(LIB_DIR)/fakeram7_128x64.lib
ECO_MACRO_LEFS := $(LEF_DIR)/fakeram7_128x64.lef
ECO_LIBS_SLOW = $(call kit_libs,SS,$(VT)) $(ECO_MACRO_LIBS)
ECO_LIBS_FAST = $(call kit_libs,FF,$(VT)) $(ECO_MACRO_LIBS)
ECO_LIBS_TYPICAL = $(call kit_libs,TT,$(VT)) $(ECO_MACRO_LIBS)
ECO_CELL_LEFS = $(foreach vt,$(VT),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_suffix,$(vt))_1x_220121a.lef) $(ECO_MACRO_LEFS)

ECO_ENV = DESIGN=$(ECO_DESIGN) BUILD=$(ECO_BUILD) FLOW_DIR=$(ROOT)/flow ECO_FLOW=$(ECO_FLOW) \
  ECO_START=$(ECO_START) START_SYNTH=$(ECO_START_SYNTH) \
  PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(ECO_SETTINGS) SDC=$(ECO_SDC) ECO_HOOKS=$(ECO_HOOKS) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS='$(ECO_CELL_LEFS)' LIBS_SLOW='$(ECO_LIBS_SLOW)' LIBS_FAST='$(ECO_LIBS_FAST)' \
  LIBS_TYPICAL='$(ECO_LIBS_TYPICAL)' DONT_USE='$(DONT_USE_LAYOUT)' PYTHON_EXE=$(PYTHON_EXE)

ECO_COMMON = $(ROOT)/flow/session.tcl $(ROOT)/flow/constrain.tcl $(ECO_SETTINGS) $(ROOT)/flow/slice/settings.tcl $(ECO_SDC) \
  $(PNR_HOOKS) $(ECO_HOOKS) $(ECO_BUILD)/layout.vars

.DELETE_ON_ERROR:
FORCE:
.PHONY: FORCE

# content stamps: a stage runs again only when the hashes of its inputs change
# the second list is expanded when the recipe runs, after eco-sources has written the patched copy
define eco_stamp
$(1): $(2) FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) $$(sort $(3)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define eco_values
$(1): FORCE
	@mkdir -p $$(dir $$@)
	@printf '%s\n' $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call eco_values,$(ECO_BUILD)/synth.vars,'RANGE_ENTRIES=$(ECO_RANGE_ENTRIES)' '$(ECO_LIBS_SLOW)' '$(DONT_USE_SYNTH)'))
$(eval $(call eco_values,$(ECO_BUILD)/layout.vars,'$(ECO_LIBS_SLOW)' '$(ECO_LIBS_FAST)' '$(ECO_LIBS_TYPICAL)' '$(ECO_CELL_LEFS)' '$(DONT_USE_LAYOUT)'))

# synthesis of the patched slice, with the script and settings of the frozen one
$(ECO_BUILD)/rtl.list: eco-sources FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(ECO_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call eco_stamp,$(ECO_BUILD)/synth.inputs,$(SYNTH_SCRIPT) $(ECO_SDC) $(ECO_BUILD)/synth.vars $(ECO_BUILD)/rtl.list,$$(ECO_RTL)))
$(ECO_BUILD)/synth/$(ECO_DESIGN).v: $(ECO_BUILD)/synth.inputs
	@mkdir -p $(ECO_BUILD)/synth $(ECO_BUILD)/logs
	@echo 'eco synthesis'
	@SYNTH_TOP=$(ECO_DESIGN) SYNTH_FILES='$(ECO_RTL)' SYNTH_PARAMETERS='RANGE_ENTRIES=$(ECO_RANGE_ENTRIES)' \
	SYNTH_SDC=$(ECO_SDC) SYNTH_LIBS='$(ECO_LIBS_SLOW)' SYNTH_DONT_USE='$(DONT_USE_SYNTH)' \
	SYNTH_RESULTS=$(ECO_BUILD)/synth SYNTH_REPORTS=$(ECO_BUILD)/synth/reports \
	$(call SYNTH_RUN,$(ECO_BUILD)/synth) > $(ECO_BUILD)/logs/1_synth.log 2>&1 || (tail -30 $(ECO_BUILD)/logs/1_synth.log; false)
	@grep -i -m1 "cells" $(ECO_BUILD)/synth/reports/results.txt

# the change on the closed routed slice
eco_stage = $(ECO_ENV) THREADS=$(2) $(call PNR_CHECKED_RUN,$(ECO_FLOW)/$(1).tcl,$(ECO_BUILD)/logs/$(if $(3),$(3),$(1)).log)

ECO_PATCH_SCRIPTS := $(ECO_FLOW)/eco.tcl $(ECO_FLOW)/dump.tcl $(ECO_FLOW)/scan_chains.tcl $(ECO_FLOW)/patch.py
$(eval $(call eco_stamp,$(ECO_BUILD)/eco.inputs,$(ECO_START) $(ECO_START_SYNTH)/$(ECO_DESIGN).v $(ECO_START_SYNTH)/reports/registers.tsv \
  $(ECO_BUILD)/synth/$(ECO_DESIGN).v $(ECO_PATCH_SCRIPTS) $(ECO_COMMON)))
$(ECO_BUILD)/10_eco.odb: $(ECO_BUILD)/eco.inputs
	@echo 'eco'
	@$(call eco_stage,eco,4)
$(ECO_BUILD)/final/$(ECO_DESIGN).def: $(ECO_BUILD)/10_eco.odb ;

# gds, with the frozen slice's merge script
ECO_CELL_GDS = $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_suffix,$(vt))_220121a.gds)
ECO_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
ECO_GDS_SCRIPT := $(ROOT)/flow/slice/gds.py
$(eval $(call eco_stamp,$(ECO_BUILD)/gds.inputs,$(ECO_BUILD)/final/$(ECO_DESIGN).def $(ECO_GDS_SCRIPT) $(ECO_CELL_GDS) $(ECO_LAYER_MAP) $(ECO_BUILD)/layout.vars))
$(ECO_BUILD)/final/$(ECO_DESIGN).gds: $(ECO_BUILD)/gds.inputs
	@echo 'eco gds'
	@$(PYTHON_EXE) $(ECO_GDS_SCRIPT) --def $(ECO_BUILD)/final/$(ECO_DESIGN).def --technology $(ECO_LAYER_MAP) \
	  --lef $(TECH_LEF) $(ECO_CELL_LEFS) --cells $(ECO_CELL_GDS) --empty '$(notdir $(basename $(ECO_MACRO_LEFS)))' \
	  --output $@ > $(ECO_BUILD)/logs/gds.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/gds.log; false)
	@tail -1 $(ECO_BUILD)/logs/gds.log

# timing views and hand-off files, one session a corner
ECO_CORNERS := slow fast typical
$(eval $(call eco_stamp,$(ECO_BUILD)/views.inputs,$(ECO_BUILD)/10_eco.odb $(ECO_FLOW)/handoff.tcl $(ECO_COMMON)))
$(ECO_BUILD)/views/$(ECO_DESIGN)_slow.lib: $(ECO_BUILD)/views.inputs
	@echo 'eco views'
	@$(foreach corner,$(ECO_CORNERS),CORNER=$(corner) $(call eco_stage,handoff,4,views_$(corner)) &&) true

# cells of the start that stand where they stood
$(eval $(call eco_stamp,$(ECO_BUILD)/in_place.inputs,$(ECO_START_DEF) $(ECO_BUILD)/final/$(ECO_DESIGN).def $(ROOT)/scripts/measure_in_place.py))
$(ECO_BUILD)/reports/in_place.txt: $(ECO_BUILD)/in_place.inputs
	@mkdir -p $(dir $@)
	@rm -f $@
	@$(PYTHON_EXE) $(ROOT)/scripts/measure_in_place.py $(ECO_START_DEF) $(ECO_BUILD)/final/$(ECO_DESIGN).def > $@.new || (cat $@.new; false)
	@mv $@.new $@ && cat $@

# equivalence, the routed netlist of the change against the patched rtl
ECO_EQUIV := $(ECO_BUILD)/equiv
$(eval $(call eco_stamp,$(ECO_EQUIV).inputs,$(ECO_BUILD)/views/$(ECO_DESIGN)_slow.lib $(ECO_BUILD)/synth.vars $(EQUIV_SCRIPT) $(ECO_BUILD)/rtl.list,$$(ECO_RTL)))
$(ECO_EQUIV)/verdict.txt: $(ECO_EQUIV).inputs
	@echo 'eco equivalence'
	@rm -f $@ && mkdir -p $(ECO_EQUIV)
	@EQUIV_TOP=$(ECO_DESIGN) EQUIV_FILES='$(ECO_RTL)' EQUIV_PARAMETERS='RANGE_ENTRIES=$(ECO_RANGE_ENTRIES)' \
	EQUIV_LIBS='$(ECO_LIBS_SLOW)' EQUIV_NETLIST=$(ECO_BUILD)/final/$(ECO_DESIGN).v EQUIV_HINTS=$(ECO_BUILD)/synth/stages \
	EQUIV_CLOCKS=clk EQUIV_HELD=scan_en=0 EQUIV_DROPPED=scan_out \
	$(call EQUIV_JOB,$(ECO_EQUIV)) > $(ECO_EQUIV)/job.log 2>&1 || (tail -20 $(ECO_EQUIV)/job.log; false)
	@cd $$(realpath $(ECO_EQUIV)) && $(call EQUIV_RUN,job.yaml) > run.log 2>&1 || (tail -5 run.log; false)
	@tail -1 $(ECO_EQUIV)/run.log | tee $@

# design file of the patched slice for sign-off
eco-design: eco-sources
	@$(PYTHON_EXE) $(ECO_FLOW)/design_json.py

eco-synth: $(ECO_BUILD)/synth/$(ECO_DESIGN).v
eco-layout: $(ECO_BUILD)/10_eco.odb
eco-gds: $(ECO_BUILD)/final/$(ECO_DESIGN).gds
eco-views: $(ECO_BUILD)/views/$(ECO_DESIGN)_slow.lib
eco-in-place: $(ECO_BUILD)/reports/in_place.txt
eco-equiv: $(ECO_EQUIV)/verdict.txt
eco: eco-design eco-gds eco-views eco-in-place eco-equiv

eco-test:
	@bash $(ROOT)/tests/eco/test_measure_in_place.sh

.PHONY: eco-design eco-synth eco-layout eco-gds eco-views eco-in-place eco-equiv eco eco-test

# an include leaves the including file's default goal as it was
.DEFAULT_GOAL := $(ECO_LAYOUT_GOAL)
