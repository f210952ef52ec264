ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
A1_LAYOUT_GOAL := $(.DEFAULT_GOAL)
include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/sim.mk
include $(ROOT)/flow/kit.mk
include $(ROOT)/flow/a1_sources.mk

# stepping A1 of one grade, laid out from its rtl with the grade's stages, settings and constraints;
# the grade is named by A1_GRADE (1000 or 1100)
A1_GRADE ?= 1000
PYTHON_EXE ?= python3
A1_SRC := $(A1_SOURCES)
A1_SLICE_RTL = $(A1_SRC)/rtl/common/iommu_pkg.sv $(A1_SRC)/rtl/common/clock_gate.sv \
  $(sort $(wildcard $(A1_SRC)/rtl/slice/*.sv))
A1_TOP_RTL = $(A1_SRC)/rtl/common/iommu_pkg.sv $(A1_SRC)/rtl/common/clock_gate.sv $(A1_SRC)/rtl/common/reset_sync.sv \
  $(A1_SRC)/rtl/top/walker_pkg.sv $(sort $(filter-out $(A1_SRC)/rtl/top/walker_pkg.sv,$(wildcard $(A1_SRC)/rtl/top/*.sv)))

ifeq ($(A1_GRADE),1000)
A1_BUILD := $(ROOT)/build/a1
A1_SLICE_LEVEL := iommu_slice_a1
A1_TOP_LEVEL := iommu_top_a1
A1_SLICE_SDC := $(ROOT)/constraints/iommu_slice.func.sdc
A1_TOP_SDC := $(ROOT)/constraints/iommu_top.func.sdc
A1_SLICE_SETTINGS := $(ROOT)/flow/slice/settings_a1.tcl
A1_TOP_SETTINGS := $(ROOT)/flow/top/settings_a1.tcl
A1_TOP_SETTINGS_BASE :=
A1_VT := $(VT)
A1_DONT_USE_SYNTH := $(DONT_USE_SYNTH)
A1_RULES_SLICE := $(ROOT)/scripts/floorplan/iommu_slice_a1.toml
A1_RULES_TOP := $(ROOT)/scripts/floorplan/iommu_top_a1.toml
else ifeq ($(A1_GRADE),1100)
A1_BUILD := $(ROOT)/build/a1_1100
A1_SLICE_LEVEL := iommu_slice_1100_a1
A1_TOP_LEVEL := iommu_top_1100_a1
A1_SLICE_SDC := $(ROOT)/constraints/iommu_slice_1100.func.sdc
A1_TOP_SDC := $(ROOT)/constraints/iommu_top_1100.func.sdc
A1_SLICE_SETTINGS := $(ROOT)/flow/slice/settings_1100.tcl
A1_TOP_SETTINGS := $(ROOT)/flow/top/settings_1100_a1.tcl
A1_TOP_SETTINGS_BASE := $(ROOT)/flow/top/settings_1100.tcl
A1_VT := $(VT) SLVT
A1_DONT_USE_SYNTH := $(DONT_USE_SYNTH) *_ASAP7_75t_SL
A1_RULES_SLICE := $(ROOT)/scripts/floorplan/iommu_slice_1100_a1.toml
A1_RULES_TOP := $(ROOT)/scripts/floorplan/iommu_top_1100_a1.toml
else
$(error A1_GRADE must be 1000 or 1100)
endif

# slice
A1_SLICE_BUILD := $(A1_BUILD)/slice
A1_SLICE_MAKE = $(MAKE) --no-print-directory -f $(ROOT)/flow/slice.mk SLICE_BUILD=$(A1_SLICE_BUILD) \
  SLICE_SDC=$(A1_SLICE_SDC) SLICE_SETTINGS=$(A1_SLICE_SETTINGS) SLICE_EQUIV=$(A1_BUILD)/equiv/slice \
  VT='$(A1_VT)' DONT_USE_SYNTH='$(A1_DONT_USE_SYNTH)' SLICE_RTL='$(A1_SLICE_RTL)'

a1-slice-%: a1-sources
	@$(A1_SLICE_MAKE) slice-$*

# top, on the A1 slice's views
A1_TOP_BUILD := $(A1_BUILD)/top
A1_TOP_MAKE = $(MAKE) --no-print-directory -f $(ROOT)/flow/top/top.mk TOP_BUILD=$(A1_TOP_BUILD) \
  TOP_SDC=$(A1_TOP_SDC) TOP_SETTINGS=$(A1_TOP_SETTINGS) TOP_SETTINGS_BASE=$(A1_TOP_SETTINGS_BASE) \
  SLICE_VIEWS=$(A1_SLICE_BUILD)/views SLICE_GDS=$(A1_SLICE_BUILD)/final/iommu_slice.gds \
  TOP_RTL='$(A1_TOP_RTL)'

a1-top-%: a1-sources
	@$(A1_TOP_MAKE) top-$*

.PHONY: a1-slice-% a1-top-%

# sign-off of the slice and then its top
A1_SIGNOFF := $(A1_BUILD)/signoff
A1_SLICE_RUN := $(A1_SIGNOFF)/$(A1_SLICE_LEVEL)
A1_TOP_RUN := $(A1_SIGNOFF)/$(A1_TOP_LEVEL)
A1_RECORD ?=
A1_SIGNOFF_THREADS ?= 7

a1-signoff-slice:
	cd $(ROOT) && signoff run signoff/$(A1_SLICE_LEVEL).toml --out $(A1_SLICE_RUN) -j $(A1_SIGNOFF_THREADS) $(A1_RECORD)

a1-signoff-top:
	cd $(ROOT) && signoff run signoff/$(A1_TOP_LEVEL).toml --out $(A1_TOP_RUN) -j $(A1_SIGNOFF_THREADS) $(A1_RECORD)

.PHONY: a1-signoff-slice a1-signoff-top

# flat timing, clock report and summed drops on the pair of sign-off runs
A1_FLAT = $(MAKE) --no-print-directory -f $(ROOT)/flow/flat.mk SLICE_RUN=$(A1_SLICE_RUN) TOP_RUN=$(A1_TOP_RUN) \
  FLAT_BUILD=$(A1_BUILD)/flat FLAT_SDC_func=$(A1_TOP_SDC)

a1-flat-timing:
	@$(A1_FLAT) flat-timing

a1-clock-report:
	@$(A1_FLAT) clock-report

a1-ir-sum:
	@$(A1_FLAT) ir-sum

a1-cross-clock:
	@$(A1_FLAT) cross-clock

# scan shift and four-state start on the routed netlists
# the top's stages write no netlist, so the test writes one from the fixed database
A1_DFT = $(MAKE) --no-print-directory -f $(ROOT)/flow/dft.mk DFT_BUILD=$(A1_BUILD)/dft \
  SLICE_SCAN_NETLIST=$(A1_SLICE_BUILD)/final/iommu_slice.v SLICE_SCAN_LOG=$(A1_SLICE_BUILD)/logs/global.log \
  TOP_SCAN_NETLIST= TOP_SCAN_DB=$(A1_TOP_BUILD)/9_eco.odb TOP_SCAN_LOG=$(A1_TOP_BUILD)/logs/global.log

a1-scan-shift:
	@$(A1_DFT) scan-shift

a1-xcheck:
	@$(A1_DFT) xcheck-slice_netlist xcheck-top_netlist

# floorplan rules, utilization, channels and slvt share of both routed layouts
A1_SLICE_DEF := $(A1_SLICE_BUILD)/final/iommu_slice.def
A1_TOP_DEF := $(A1_TOP_BUILD)/final/iommu_top.def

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

.PHONY: a1-flat-timing a1-clock-report a1-ir-sum a1-cross-clock a1-scan-shift a1-xcheck a1-floorplan-slice a1-floorplan-top \
  a1-utilization a1-channels a1-slvt-slice a1-slvt-top

# hand-off views of the top, one session a corner, with the A1 slice's views of that corner
A1_TOP_VIEWS := $(A1_TOP_BUILD)/views
A1_VIEW_CORNERS := slow fast typical
a1_top_libs = $(call kit_libs,$(1),$(VT) SLVT) $(A1_SLICE_BUILD)/views/iommu_slice_$(2).lib
A1_TOP_VIEWS_ENV = DESIGN=iommu_top BUILD=$(A1_TOP_BUILD) TOP_ODB=$(A1_TOP_BUILD)/9_eco.odb VIEWS=$(A1_TOP_VIEWS) \
  FLOW_DIR=$(ROOT)/flow PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(A1_TOP_SETTINGS) SDC=$(A1_TOP_SDC) \
  LIBS_SLOW='$(call a1_top_libs,SS,slow)' LIBS_TYPICAL='$(call a1_top_libs,TT,typical)' \
  LIBS_FAST='$(call a1_top_libs,FF,fast)' SLICE_TYPICAL_ONLY=0 THREADS=4

a1-top-views: a1-top-gds
	@mkdir -p $(A1_TOP_VIEWS)/logs
	@echo 'a1 top views, $(A1_GRADE) MHz'
	@$(foreach corner,$(A1_VIEW_CORNERS),CORNER=$(corner) $(A1_TOP_VIEWS_ENV) \
	  $(call PNR_RUN,$(ROOT)/flow/top/handoff.tcl,$(A1_TOP_VIEWS)/logs/views_$(corner).log) &&) true
	@$(PYTHON_EXE) $(ROOT)/scripts/check_abstract.py --lef $(A1_TOP_VIEWS)/iommu_top.lef --def $(A1_TOP_DEF) \
	  --tech $(TECH_LEF) > $(A1_TOP_VIEWS)/logs/check_abstract.log || (cat $(A1_TOP_VIEWS)/logs/check_abstract.log; false)
	@cat $(A1_TOP_VIEWS)/logs/check_abstract.log

.PHONY: a1-top-views

# an include leaves the including file's default goal as it was
.DEFAULT_GOAL := $(A1_LAYOUT_GOAL)
