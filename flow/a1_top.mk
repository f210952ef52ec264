ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
A1_TOP_GOAL := $(.DEFAULT_GOAL)
include $(ROOT)/flow/a1.mk

# the A1 top of one grade: the released top's layout, holding the A1 slices
A1_TOP := iommu_top
ifeq ($(A1_GRADE),1000)
A1_TOP_LEVEL := iommu_top_a1
A1_TOP_BUILD ?= $(ROOT)/build/a1/top
A1_TOP_START := $(ROOT)/build/eco/top
A1_TOP_SETTINGS := $(ROOT)/flow/top/settings.tcl
A1_TOP_SDC := $(ROOT)/constraints/iommu_top.func.sdc
A1_TOP_SCAN_LOG := $(ROOT)/build/top/logs/global.log
A1_SLICE_SCAN_LOG := $(ROOT)/build/eco/slice/logs/eco.log
A1_RULES_SLICE := $(ROOT)/scripts/floorplan/iommu_slice.toml
A1_RULES_TOP := $(ROOT)/scripts/floorplan/iommu_top.toml
else
A1_TOP_LEVEL := iommu_top_1100_a1
A1_TOP_BUILD ?= $(ROOT)/build/a1_1100/top
A1_TOP_START := $(ROOT)/build/grade_1100/top
A1_TOP_SETTINGS := $(ROOT)/flow/top/settings_1100.tcl
A1_TOP_SDC := $(ROOT)/constraints/iommu_top_1100.func.sdc
A1_TOP_SCAN_LOG := $(ROOT)/build/grade_1100/top/logs/global.log
A1_SLICE_SCAN_LOG := $(ROOT)/build/grade_1100/slice/logs/global.log
A1_RULES_SLICE := $(ROOT)/scripts/floorplan/iommu_slice_1100.toml
A1_RULES_TOP := $(ROOT)/scripts/floorplan/iommu_top_1100.toml
endif
A1_SIGNOFF := $(patsubst %/slice,%,$(A1_BUILD))/signoff
A1_SLICE_RUN := $(A1_SIGNOFF)/$(A1_LEVEL)
A1_TOP_RUN := $(A1_SIGNOFF)/$(A1_TOP_LEVEL)

# the released top's routed database, layout and netlist, copied in and never remade here
$(A1_TOP_BUILD)/9_eco.odb: $(A1_TOP_START)/9_eco.odb
	@mkdir -p $(A1_TOP_BUILD)/logs
	cp $< $@

$(A1_TOP_BUILD)/final/$(A1_TOP).def: $(A1_TOP_START)/final/$(A1_TOP).def
	@mkdir -p $(dir $@)
	cp $< $@

$(A1_TOP_BUILD)/synth/$(A1_TOP).v: $(A1_TOP_START)/synth/$(A1_TOP).v
	@mkdir -p $(dir $@)
	cp $< $@

$(A1_TOP_BUILD)/final/$(A1_TOP).spef: $(A1_TOP_START)/final/$(A1_TOP).spef
	@mkdir -p $(dir $@)
	cp $< $@

A1_TOP_COPIES := $(A1_TOP_BUILD)/9_eco.odb $(A1_TOP_BUILD)/final/$(A1_TOP).def $(A1_TOP_BUILD)/synth/$(A1_TOP).v \
  $(A1_TOP_BUILD)/final/$(A1_TOP).spef

# gds with the top's merge rule and the A1 slice's layout
A1_TOP_MAKE = $(MAKE) --no-print-directory -f $(ROOT)/flow/top/top.mk -o $(A1_TOP_BUILD)/9_eco.odb \
  TOP_BUILD=$(A1_TOP_BUILD) SLICE_VIEWS=$(A1_BUILD)/views SLICE_GDS=$(A1_BUILD)/final/$(A1_DESIGN).gds

a1-top-gds: $(A1_TOP_COPIES) $(A1_BUILD)/final/$(A1_DESIGN).gds $(A1_BUILD)/views/$(A1_DESIGN)_slow.lib
	@$(A1_TOP_MAKE) $(A1_TOP_BUILD)/final/$(A1_TOP).gds

a1-top: a1-top-gds

.PHONY: a1-top-gds a1-top

# routed netlist of the top, written from its database as for the released top
A1_TOP_NETLIST := $(A1_TOP_BUILD)/final/$(A1_TOP).v
$(eval $(call a1_stamp,$(A1_TOP_NETLIST).inputs,$(A1_TOP_BUILD)/9_eco.odb $(ROOT)/tests/scan/write_netlist.tcl))
$(A1_TOP_NETLIST): $(A1_TOP_NETLIST).inputs
	@echo 'a1 top netlist, $(A1_GRADE) MHz'
	@NETLIST_DB=$(A1_TOP_BUILD)/9_eco.odb NETLIST=$@ $(call PNR_RUN,$(ROOT)/tests/scan/write_netlist.tcl,$(A1_TOP_BUILD)/logs/netlist.log)

a1-top-netlist: $(A1_TOP_NETLIST)

# sign-off of the slice and then its top
A1_RECORD ?=
a1-signoff-slice:
	signoff run signoff/$(A1_LEVEL).toml --out $(A1_SLICE_RUN) -j 7 $(A1_RECORD)

a1-signoff-top:
	signoff run signoff/$(A1_TOP_LEVEL).toml --out $(A1_TOP_RUN) -j 7 $(A1_RECORD)

.PHONY: a1-top-netlist a1-signoff-slice a1-signoff-top

# the project's checks across both levels of the A1 pair
A1_FLAT = $(MAKE) --no-print-directory -f $(ROOT)/flow/flat.mk SLICE_RUN=$(A1_SLICE_RUN) TOP_RUN=$(A1_TOP_RUN) \
  FLAT_BUILD=$(patsubst %/slice,%,$(A1_BUILD))/flat FLAT_SDC_func=$(A1_TOP_SDC)

a1-flat-timing:
	@$(A1_FLAT) flat-timing

a1-clock-report:
	@$(A1_FLAT) clock-report

a1-ir-sum:
	@$(A1_FLAT) ir-sum

# scan shift and four-state start on the routed netlists, whose chains are those of the released pair
A1_DFT = $(MAKE) --no-print-directory -f $(ROOT)/flow/dft.mk DFT_BUILD=$(patsubst %/slice,%,$(A1_BUILD))/dft \
  SLICE_SCAN_NETLIST=$(A1_BUILD)/final/$(A1_DESIGN).v SLICE_SCAN_LOG=$(A1_SLICE_SCAN_LOG) \
  TOP_SCAN_NETLIST=$(A1_TOP_NETLIST) TOP_SCAN_LOG=$(A1_TOP_SCAN_LOG)

a1-scan-shift: $(A1_TOP_NETLIST) $(A1_BUILD)/final/$(A1_DESIGN).v
	@$(A1_DFT) scan-shift

a1-xcheck: $(A1_TOP_NETLIST) $(A1_BUILD)/final/$(A1_DESIGN).v
	@$(A1_DFT) xcheck-slice_netlist xcheck-top_netlist

# floorplan rules, utilization, channels and slvt share of both routed layouts
A1_SLICE_DEF := $(A1_BUILD)/final/$(A1_DESIGN).def
A1_TOP_DEF := $(A1_TOP_BUILD)/final/$(A1_TOP).def

a1-floorplan-slice:
	@$(PYTHON_EXE) $(ROOT)/scripts/check_floorplan.py $(A1_RULES_SLICE) --stage routed --def $(A1_SLICE_DEF)

a1-floorplan-top:
	@$(PYTHON_EXE) $(ROOT)/scripts/check_floorplan.py $(A1_RULES_TOP) --stage routed --def $(A1_TOP_DEF)

a1-utilization:
	@$(PYTHON_EXE) $(ROOT)/scripts/measure_utilization.py $(A1_RULES_SLICE) --stage routed --def $(A1_SLICE_DEF)

a1-channels:
	@$(PYTHON_EXE) $(ROOT)/scripts/measure_channels.py $(A1_RULES_TOP) --def $(A1_TOP_DEF)

a1-slvt-slice:
	@$(PYTHON_EXE) $(ROOT)/scripts/measure_slvt.py $(A1_RULES_SLICE) --def $(A1_SLICE_DEF)

a1-slvt-top:
	@$(PYTHON_EXE) $(ROOT)/scripts/measure_slvt.py $(A1_RULES_TOP) --def $(A1_TOP_DEF)

# the top's layout against the released top's: every cell, place, pin and wire the same
a1-unchanged-top: $(A1_TOP_COPIES)
	@$(PYTHON_EXE) $(ROOT)/scripts/check_unchanged_top.py --a0 $(A1_TOP_START)/final/$(A1_TOP).def --a1 $(A1_TOP_DEF)

a1-unchanged-top-test: $(A1_TOP_COPIES)
	@UNCHANGED_TEST_A0=$(A1_TOP_START)/final/$(A1_TOP).def UNCHANGED_TEST_A1=$(A1_TOP_DEF) bash $(ROOT)/tests/a1/test_check_unchanged_top.sh

# masks that A1 makes again: each A1 gds against its A0 gds, which may differ on metal and via layers alone
A1_MASKS := $(patsubst %/slice,%,$(A1_BUILD))/masks
a1-masks-slice:
	@$(MAKE) --no-print-directory -f $(ROOT)/flow/mask_check.mk mask-check A0_GDS=$(A1_START_GDS) \
	  A1_GDS=$(A1_BUILD)/final/$(A1_DESIGN).gds MASK_REPORT=$(A1_MASKS)/$(A1_LEVEL).txt

a1-masks-top:
	@$(MAKE) --no-print-directory -f $(ROOT)/flow/mask_check.mk mask-check A0_GDS=$(A1_TOP_START)/final/$(A1_TOP).gds \
	  A1_GDS=$(A1_TOP_BUILD)/final/$(A1_TOP).gds MASK_REPORT=$(A1_MASKS)/$(A1_TOP_LEVEL).txt

.PHONY: a1-flat-timing a1-clock-report a1-ir-sum a1-scan-shift a1-xcheck a1-floorplan-slice a1-floorplan-top \
  a1-utilization a1-channels a1-slvt-slice a1-slvt-top a1-masks-slice a1-masks-top a1-unchanged-top a1-unchanged-top-test

# hand-off views of the A1 top, one session a corner, with the A1 slice's views of that corner
A1_TOP_VIEWS := $(A1_TOP_BUILD)/views
A1_TOP_VT := $(VT) SLVT
A1_TOP_CORNERS := slow fast typical
a1_top_libs = $(call kit_libs,$(1),$(A1_TOP_VT)) $(A1_BUILD)/views/$(A1_DESIGN)_$(2).lib
A1_TOP_VIEWS_ENV = DESIGN=$(A1_TOP) BUILD=$(A1_TOP_BUILD) TOP_ODB=$(A1_TOP_BUILD)/9_eco.odb VIEWS=$(A1_TOP_VIEWS) \
  FLOW_DIR=$(ROOT)/flow PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(A1_TOP_SETTINGS) SDC=$(A1_TOP_SDC) \
  LIBS_SLOW='$(call a1_top_libs,SS,slow)' LIBS_TYPICAL='$(call a1_top_libs,TT,typical)' \
  LIBS_FAST='$(call a1_top_libs,FF,fast)' SLICE_TYPICAL_ONLY=0 THREADS=4

$(eval $(call a1_values,$(A1_TOP_VIEWS)/views.vars,'$(call a1_top_libs,SS,slow)' '$(call a1_top_libs,TT,typical)' '$(call a1_top_libs,FF,fast)'))
$(eval $(call a1_stamp,$(A1_TOP_VIEWS)/views.inputs,$(A1_TOP_BUILD)/9_eco.odb $(A1_TOP_DEF) \
  $(foreach corner,$(A1_TOP_CORNERS),$(A1_BUILD)/views/$(A1_DESIGN)_$(corner).lib) $(A1_TOP_VIEWS)/views.vars \
  $(ROOT)/flow/top/handoff.tcl $(ROOT)/flow/top/abstract.tcl $(ROOT)/flow/session.tcl $(A1_TOP_SETTINGS) $(ROOT)/flow/top/settings.tcl \
  $(A1_TOP_SDC) $(PNR_HOOKS) $(ROOT)/scripts/check_abstract.py))
$(A1_TOP_VIEWS)/$(A1_TOP)_slow.lib: $(A1_TOP_VIEWS)/views.inputs
	@echo 'a1 top views, $(A1_GRADE) MHz'
	@mkdir -p $(A1_TOP_VIEWS)/logs
	@$(foreach corner,$(A1_TOP_CORNERS),CORNER=$(corner) $(A1_TOP_VIEWS_ENV) \
	  $(call PNR_RUN,$(ROOT)/flow/top/handoff.tcl,$(A1_TOP_VIEWS)/logs/views_$(corner).log) &&) true
	@$(PYTHON_EXE) $(ROOT)/scripts/check_abstract.py --lef $(A1_TOP_VIEWS)/$(A1_TOP).lef --def $(A1_TOP_DEF) \
	  --tech $(TECH_LEF) > $(A1_TOP_VIEWS)/logs/check_abstract.log || (cat $(A1_TOP_VIEWS)/logs/check_abstract.log; false)
	@cat $(A1_TOP_VIEWS)/logs/check_abstract.log

a1-top-views: $(A1_TOP_COPIES) $(A1_TOP_VIEWS)/$(A1_TOP)_slow.lib

.PHONY: a1-top-views

# an include leaves the including file's default goal as it was
.DEFAULT_GOAL := $(A1_TOP_GOAL)
