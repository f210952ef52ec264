ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
A1_GOAL := $(.DEFAULT_GOAL)
include $(ROOT)/tools/tools.mk
include $(ROOT)/flow/kit.mk
include $(ROOT)/flow/a1_sources.mk

# stepping A1 of one grade's slice, rewired from its spares on the released routed database
# A1_GRADE is 1000 (the changed slice) or 1100 (the 1,100 MHz grade)
A1_GRADE ?= 1000
A1_DESIGN := iommu_slice
A1_SRC := $(ROOT)/build/a1/src
A1_RANGE_ENTRIES ?= 16
PYTHON_EXE ?= python3

ifeq ($(A1_GRADE),1000)
A1_LEVEL := iommu_slice_a1
A1_BUILD ?= $(ROOT)/build/a1/slice
A1_START := $(ROOT)/build/eco/slice/10_eco.odb
A1_START_DIR := $(ROOT)/build/eco/slice
A1_SDC := $(ROOT)/constraints/iommu_slice.func.sdc
A1_SETTINGS := $(ROOT)/flow/slice/settings.tcl
A1_VT := $(VT)
A1_DONT_USE_SYNTH := $(DONT_USE_SYNTH)
else ifeq ($(A1_GRADE),1100)
A1_LEVEL := iommu_slice_1100_a1
A1_BUILD ?= $(ROOT)/build/a1_1100/slice
A1_START := $(ROOT)/build/grade_1100/slice/9_route.odb
A1_START_DIR := $(ROOT)/build/grade_1100/slice
A1_SDC := $(ROOT)/constraints/iommu_slice_1100.func.sdc
A1_SETTINGS := $(ROOT)/flow/slice/settings_1100.tcl
A1_VT := $(VT) SLVT
A1_DONT_USE_SYNTH := $(DONT_USE_SYNTH) *_ASAP7_75t_SL
else
$(error A1_GRADE must be 1000 or 1100)
endif
A1_START_DEF := $(A1_START_DIR)/final/$(A1_DESIGN).def
A1_START_GDS := $(A1_START_DIR)/final/$(A1_DESIGN).gds

# the patched sources exist only once a1-sources has run, so the list is expanded in recipes alone
A1_RTL = $(A1_SRC)/rtl/common/iommu_pkg.sv $(A1_SRC)/rtl/common/clock_gate.sv \
  $(sort $(wildcard $(A1_SRC)/rtl/slice/*.sv))

A1_MACRO_LIBS := $(LIB_DIR)/fakeram7_128x64.lib
A1_MACRO_LEFS := $(LEF_DIR)/fakeram7_128x64.lef
A1_LIBS_SLOW = $(call kit_libs,SS,$(A1_VT)) $(A1_MACRO_LIBS)
A1_LIBS_FAST = $(call kit_libs,FF,$(A1_VT)) $(A1_MACRO_LIBS)
A1_LIBS_TYPICAL = $(call kit_libs,TT,$(A1_VT)) $(A1_MACRO_LIBS)
A1_CELL_LEFS = $(foreach vt,$(A1_VT),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_suffix,$(vt))_1x_220121a.lef) $(A1_MACRO_LEFS)

.DELETE_ON_ERROR:
FORCE:
.PHONY: FORCE

# content stamps: a stage runs again only when the hashes of its inputs change
# the second list is expanded when the recipe runs, after a1-sources has written the patched copy
define a1_stamp
$(1): $(2) FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) $$(sort $(3)) > $$@.new.$$$$$$$$ && \
	  if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi
endef

define a1_values
$(1): FORCE
	@mkdir -p $$(dir $$@)
	@printf '%s\n' $(2) > $$@.new.$$$$$$$$ && \
	  if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi
endef

$(eval $(call a1_values,$(A1_BUILD)/synth.vars,'RANGE_ENTRIES=$(A1_RANGE_ENTRIES)' '$(A1_LIBS_SLOW)' '$(A1_DONT_USE_SYNTH)'))
$(eval $(call a1_values,$(A1_BUILD)/layout.vars,'$(A1_LIBS_SLOW)' '$(A1_LIBS_FAST)' '$(A1_LIBS_TYPICAL)' '$(A1_CELL_LEFS)' '$(DONT_USE_LAYOUT)'))

# synthesis of the A1 rtl, with the script and settings of the grade's A0 slice
$(A1_BUILD)/rtl.list: a1-sources FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(A1_RTL) > $@.new.$$$$ && \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(eval $(call a1_stamp,$(A1_BUILD)/synth.inputs,$(SYNTH_SCRIPT) $(A1_SDC) $(A1_BUILD)/synth.vars $(A1_BUILD)/rtl.list,$$(A1_RTL)))
$(A1_BUILD)/synth/$(A1_DESIGN).v: $(A1_BUILD)/synth.inputs
	@mkdir -p $(A1_BUILD)/synth $(A1_BUILD)/logs
	@echo 'a1 synthesis, $(A1_GRADE) MHz'
	@SYNTH_TOP=$(A1_DESIGN) SYNTH_FILES='$(A1_RTL)' SYNTH_PARAMETERS='RANGE_ENTRIES=$(A1_RANGE_ENTRIES)' \
	SYNTH_SDC=$(A1_SDC) SYNTH_LIBS='$(A1_LIBS_SLOW)' SYNTH_DONT_USE='$(A1_DONT_USE_SYNTH)' \
	SYNTH_RESULTS=$(A1_BUILD)/synth SYNTH_REPORTS=$(A1_BUILD)/synth/reports \
	$(call SYNTH_RUN,$(A1_BUILD)/synth) > $(A1_BUILD)/logs/1_synth.log 2>&1 || (tail -30 $(A1_BUILD)/logs/1_synth.log; false)
	@grep -i -m1 "cells" $(A1_BUILD)/synth/reports/results.txt

a1-synth: $(A1_BUILD)/synth/$(A1_DESIGN).v

.PHONY: a1-synth


# the change on the released routed slice, in its wiring alone
A1_FLOW := $(ROOT)/flow/a1
A1_SETTINGS_FILE := $(A1_FLOW)/settings.tcl
A1_SHIFT_SDC := $(ROOT)/constraints/iommu_slice.shift.sdc
A1_ENV = DESIGN=$(A1_DESIGN) BUILD=$(A1_BUILD) FLOW_DIR=$(ROOT)/flow A1_START=$(A1_START) \
  A1_SYNTH=$(A1_BUILD)/synth/$(A1_DESIGN).v A1_REGISTERS=$(A1_BUILD)/synth/reports/registers.tsv \
  PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(A1_SETTINGS_FILE) A1_BASE_SETTINGS=$(A1_SETTINGS) \
  SDC=$(A1_SDC) SHIFT_SDC=$(A1_SHIFT_SDC) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(A1_CELL_LEFS)' \
  LIBS_SLOW='$(A1_LIBS_SLOW)' LIBS_FAST='$(A1_LIBS_FAST)' LIBS_TYPICAL='$(A1_LIBS_TYPICAL)' \
  DONT_USE='$(DONT_USE_LAYOUT)' PYTHON_EXE=$(PYTHON_EXE)
A1_COMMON = $(ROOT)/flow/session.tcl $(ROOT)/flow/constrain.tcl $(A1_SETTINGS_FILE) $(sort $(A1_SETTINGS) $(ROOT)/flow/slice/settings.tcl) \
  $(A1_SDC) $(A1_SHIFT_SDC) $(PNR_HOOKS) $(A1_BUILD)/layout.vars
a1_stage = $(A1_ENV) THREADS=$(2) $(call PNR_CHECKED_RUN,$(A1_FLOW)/$(1).tcl,$(A1_BUILD)/logs/$(3).log)

A1_ECO_SCRIPTS := $(A1_FLOW)/eco.tcl $(A1_FLOW)/spare_patch.py $(ROOT)/flow/eco/dump.tcl
$(eval $(call a1_stamp,$(A1_BUILD)/eco.inputs,$(A1_START) $(A1_BUILD)/synth/$(A1_DESIGN).v $(A1_ECO_SCRIPTS) $(A1_COMMON)))

# measurement on the released layout: the spares and divisors the change would take, and their paths' slack
$(A1_BUILD)/reports/a1_measure_paths.txt: $(A1_BUILD)/eco.inputs
	@mkdir -p $(A1_BUILD)/logs
	@echo 'a1 measure, $(A1_GRADE) MHz'
	@A1_STAGE=measure $(call a1_stage,eco,4,measure)

$(A1_BUILD)/10_a1.odb: $(A1_BUILD)/eco.inputs
	@mkdir -p $(A1_BUILD)/logs
	@echo 'a1 eco, $(A1_GRADE) MHz'
	@A1_STAGE=eco $(call a1_stage,eco,4,eco)
$(A1_BUILD)/final/$(A1_DESIGN).def: $(A1_BUILD)/10_a1.odb ;

a1-measure: $(A1_BUILD)/reports/a1_measure_paths.txt
a1-layout: $(A1_BUILD)/10_a1.odb

.PHONY: a1-measure a1-layout

# gds, with the released slice's merge script
A1_CELL_GDS = $(foreach vt,$(A1_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_suffix,$(vt))_220121a.gds)
A1_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
A1_GDS_SCRIPT := $(ROOT)/flow/slice/gds.py
$(eval $(call a1_stamp,$(A1_BUILD)/gds.inputs,$(A1_BUILD)/final/$(A1_DESIGN).def $(A1_GDS_SCRIPT) $(A1_CELL_GDS) $(A1_LAYER_MAP) $(A1_BUILD)/layout.vars))
$(A1_BUILD)/final/$(A1_DESIGN).gds: $(A1_BUILD)/gds.inputs
	@echo 'a1 gds, $(A1_GRADE) MHz'
	@$(PYTHON_EXE) $(A1_GDS_SCRIPT) --def $(A1_BUILD)/final/$(A1_DESIGN).def --technology $(A1_LAYER_MAP) \
	  --lef $(TECH_LEF) $(A1_CELL_LEFS) --cells $(A1_CELL_GDS) --empty '$(notdir $(basename $(A1_MACRO_LEFS)))' \
	  --output $@ > $(A1_BUILD)/logs/gds.log 2>&1 || (tail -20 $(A1_BUILD)/logs/gds.log; false)
	@tail -1 $(A1_BUILD)/logs/gds.log

# timing views and hand-off files, one session a corner
A1_CORNERS := slow fast typical
$(eval $(call a1_stamp,$(A1_BUILD)/views.inputs,$(A1_BUILD)/10_a1.odb $(A1_FLOW)/handoff.tcl $(A1_COMMON)))
$(A1_BUILD)/views/$(A1_DESIGN)_slow.lib: $(A1_BUILD)/views.inputs
	@echo 'a1 views, $(A1_GRADE) MHz'
	@$(foreach corner,$(A1_CORNERS),CORNER=$(corner) $(call a1_stage,handoff,4,views_$(corner)) &&) true
$(A1_BUILD)/final/$(A1_DESIGN).v: $(A1_BUILD)/views/$(A1_DESIGN)_slow.lib ;

# equivalence, the rewired netlist against the A1 rtl
A1_EQUIV := $(A1_BUILD)/equiv
$(eval $(call a1_stamp,$(A1_EQUIV).inputs,$(A1_BUILD)/views/$(A1_DESIGN)_slow.lib $(A1_BUILD)/synth.vars $(EQUIV_SCRIPT) $(A1_BUILD)/rtl.list,$$(A1_RTL)))
$(A1_EQUIV)/verdict.txt: $(A1_EQUIV).inputs
	@echo 'a1 equivalence, $(A1_GRADE) MHz'
	@rm -f $@ && mkdir -p $(A1_EQUIV)
	@EQUIV_TOP=$(A1_DESIGN) EQUIV_FILES='$(A1_RTL)' EQUIV_PARAMETERS='RANGE_ENTRIES=$(A1_RANGE_ENTRIES)' \
	EQUIV_LIBS='$(A1_LIBS_SLOW)' EQUIV_NETLIST=$(A1_BUILD)/final/$(A1_DESIGN).v EQUIV_HINTS=$(A1_BUILD)/synth/stages \
	EQUIV_CLOCKS=clk EQUIV_HELD=scan_en=0 EQUIV_DROPPED=scan_out \
	$(call EQUIV_JOB,$(A1_EQUIV)) > $(A1_EQUIV)/job.log 2>&1 || (tail -20 $(A1_EQUIV)/job.log; false)
	@cd $$(realpath $(A1_EQUIV)) && $(call EQUIV_RUN,job.yaml) > run.log 2>&1 || (tail -5 run.log; false)
	@tail -1 $(A1_EQUIV)/run.log | tee $@

# the A1 views against the released A0 views of this grade: same pins and arcs, every value within
# the bound, so that a top timed with either sees the same macro
A1_VIEWS_BOUND_PS := 1.0
A1_VIEWS_BOUND_FF := 0.1
A1_START_VIEWS := $(A1_START_DIR)/views
a1-views-compare: $(A1_BUILD)/views/$(A1_DESIGN)_slow.lib
	@mkdir -p $(A1_BUILD)/reports
	@{ $(foreach corner,$(A1_CORNERS),$(PYTHON_EXE) $(ROOT)/scripts/compare_views.py \
	  $(A1_START_VIEWS)/$(A1_DESIGN)_$(corner).lib $(A1_BUILD)/views/$(A1_DESIGN)_$(corner).lib \
	  --clock $(A1_START_VIEWS)/$(A1_DESIGN)_$(corner).clock $(A1_BUILD)/views/$(A1_DESIGN)_$(corner).clock \
	  --max-delta $(A1_VIEWS_BOUND_PS) --max-cap-delta $(A1_VIEWS_BOUND_FF) --label '$(A1_LEVEL) $(corner)' &&) true; } \
	  > $(A1_BUILD)/reports/views_compare.txt 2>&1; status=$$?; grep '^PASS\|^FAIL' $(A1_BUILD)/reports/views_compare.txt; \
	  [ $$status -eq 0 ] || (grep -v '^PASS\|^FAIL' $(A1_BUILD)/reports/views_compare.txt | tail -20; false)

a1-views-compare-test: $(A1_BUILD)/views/$(A1_DESIGN)_slow.lib
	@VIEWS_TEST_A0=$(A1_START_VIEWS) VIEWS_TEST_A1=$(A1_BUILD)/views bash $(ROOT)/tests/a1/test_compare_views.sh

a1-gds: $(A1_BUILD)/final/$(A1_DESIGN).gds
a1-views: $(A1_BUILD)/views/$(A1_DESIGN)_slow.lib
a1-equiv: $(A1_EQUIV)/verdict.txt
a1-slice: a1-gds a1-views a1-equiv

# the spare mapper on this grade's measured slice, and on inputs that it must refuse
a1-spare-test: $(A1_BUILD)/reports/a1_measure_paths.txt
	@A1_TEST_BUILD=$(A1_BUILD) bash $(ROOT)/tests/a1/test_spare_patch.sh

.PHONY: a1-gds a1-views a1-equiv a1-slice a1-spare-test a1-views-compare a1-views-compare-test

# an include leaves the including file's default goal as it was
.DEFAULT_GOAL := $(A1_GOAL)
