ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GRADE_GOAL := $(.DEFAULT_GOAL)
include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/sim.mk
include $(ROOT)/flow/kit.mk

GRADE := 1100
GRADE_BUILD ?= $(ROOT)/build/grade_$(GRADE)
GRADE_THREADS ?= 4
GRADE_VT := $(VT) SLVT
GRADE_MACRO_LIBS := $(LIB_DIR)/fakeram7_128x64.lib
GRADE_LIBS_SS = $(call kit_libs,SS,$(GRADE_VT)) $(GRADE_MACRO_LIBS)
GRADE_LIBS_FF = $(call kit_libs,FF,$(GRADE_VT)) $(GRADE_MACRO_LIBS)
GRADE_CORNERS := SS FF
view_corner = $(if $(filter SS,$(1)),slow,fast)

# the changed rtl, patched into a copy as for the changed 1,000 MHz levels
ECO_SOURCES_MK ?= $(ROOT)/flow/eco_sources.mk
include $(ECO_SOURCES_MK)
GRADE_SRC := $(ROOT)/build/eco/src

# slice
# the 1,000 MHz slice's stages and scripts, with the grade's constraints and settings; synthesis maps to the
# regular and low thresholds only, and the layout's repair may also take SLVT cells
GRADE_SLICE_BUILD := $(GRADE_BUILD)/slice
GRADE_SLICE_RTL = $(GRADE_SRC)/rtl/common/iommu_pkg.sv $(GRADE_SRC)/rtl/common/clock_gate.sv \
  $(sort $(wildcard $(GRADE_SRC)/rtl/slice/*.sv))
GRADE_SLICE_MAKE = $(MAKE) --no-print-directory -f $(ROOT)/flow/slice.mk SLICE_BUILD=$(GRADE_SLICE_BUILD) \
  SLICE_SDC=$(ROOT)/constraints/iommu_slice_$(GRADE).func.sdc SLICE_SETTINGS=$(ROOT)/flow/slice/settings_$(GRADE).tcl \
  SLICE_EQUIV=$(GRADE_BUILD)/equiv/slice VT='$(GRADE_VT)' DONT_USE_SYNTH='$(DONT_USE_SYNTH) *_ASAP7_75t_SL' \
  SLICE_RTL='$(GRADE_SLICE_RTL)'

grade-slice-%: eco-sources
	@$(GRADE_SLICE_MAKE) slice-$*

.PHONY: grade-slice-%

# top
# the 1,000 MHz top's stages and scripts on the grade's slice views, with the grade's constraints and settings
GRADE_TOP_BUILD := $(GRADE_BUILD)/top
GRADE_TOP_RTL = $(GRADE_SRC)/rtl/common/iommu_pkg.sv $(GRADE_SRC)/rtl/common/clock_gate.sv $(GRADE_SRC)/rtl/common/reset_sync.sv \
  $(GRADE_SRC)/rtl/top/walker_pkg.sv $(sort $(filter-out $(GRADE_SRC)/rtl/top/walker_pkg.sv,$(wildcard $(GRADE_SRC)/rtl/top/*.sv)))
GRADE_TOP_MAKE = $(MAKE) --no-print-directory -f $(ROOT)/flow/top/top.mk TOP_BUILD=$(GRADE_TOP_BUILD) \
  TOP_SDC=$(ROOT)/constraints/iommu_top_$(GRADE).func.sdc TOP_SETTINGS=$(ROOT)/flow/top/settings_$(GRADE).tcl \
  SLICE_VIEWS=$(GRADE_SLICE_BUILD)/views SLICE_GDS=$(GRADE_SLICE_BUILD)/final/iommu_slice.gds \
  TOP_RTL='$(GRADE_TOP_RTL)'

grade-top-%: eco-sources
	@$(GRADE_TOP_MAKE) top-$*

.PHONY: grade-top-%

# sign-off runs of the grade's levels
GRADE_SIGNOFF := $(GRADE_BUILD)/signoff
GRADE_SLICE_RUN := $(GRADE_SIGNOFF)/iommu_slice_$(GRADE)
GRADE_TOP_RUN := $(GRADE_SIGNOFF)/iommu_top_$(GRADE)

# flat timing, clock report and summed drops on the pair of sign-off runs, at the grade's periods
GRADE_FLAT = $(MAKE) --no-print-directory -f $(ROOT)/flow/flat.mk SLICE_RUN=$(GRADE_SLICE_RUN) TOP_RUN=$(GRADE_TOP_RUN) \
  FLAT_BUILD=$(GRADE_BUILD)/flat FLAT_SDC_func=$(ROOT)/constraints/iommu_top_$(GRADE).func.sdc

grade-flat-timing:
	@$(GRADE_FLAT) flat-timing

grade-clock-report:
	@$(GRADE_FLAT) clock-report

grade-ir-sum:
	@$(GRADE_FLAT) ir-sum

# scan shift and four-state start on the routed netlists
# the top's stages write no netlist, so the test writes one from the fixed database
GRADE_DFT = $(MAKE) --no-print-directory -f $(ROOT)/flow/dft.mk DFT_BUILD=$(GRADE_BUILD)/dft \
  SLICE_SCAN_NETLIST=$(GRADE_SLICE_BUILD)/final/iommu_slice.v SLICE_SCAN_LOG=$(GRADE_SLICE_BUILD)/logs/global.log \
  TOP_SCAN_NETLIST= TOP_SCAN_DB=$(GRADE_TOP_BUILD)/9_eco.odb TOP_SCAN_LOG=$(GRADE_TOP_BUILD)/logs/global.log

grade-scan-shift:
	@$(GRADE_DFT) scan-shift

grade-xcheck:
	@$(GRADE_DFT) xcheck-slice_netlist xcheck-top_netlist

# floorplan rules, utilization, channels and slvt share of both routed layouts
GRADE_RULES := $(ROOT)/scripts/floorplan
PYTHON_EXE ?= python3

grade-floorplan-slice:
	@$(PYTHON_EXE) $(ROOT)/scripts/check_floorplan.py $(GRADE_RULES)/iommu_slice_$(GRADE).toml --stage routed \
	  --def $(GRADE_SLICE_BUILD)/final/iommu_slice.def

grade-floorplan-top:
	@$(PYTHON_EXE) $(ROOT)/scripts/check_floorplan.py $(GRADE_RULES)/iommu_top_$(GRADE).toml --stage routed \
	  --def $(GRADE_TOP_BUILD)/final/iommu_top.def

grade-utilization:
	@$(PYTHON_EXE) $(ROOT)/scripts/measure_utilization.py $(GRADE_RULES)/iommu_slice_$(GRADE).toml --stage routed \
	  --def $(GRADE_SLICE_BUILD)/final/iommu_slice.def

grade-channels:
	@$(PYTHON_EXE) $(ROOT)/scripts/measure_channels.py $(GRADE_RULES)/iommu_top_$(GRADE).toml

grade-slvt-slice:
	@$(PYTHON_EXE) $(ROOT)/scripts/measure_slvt.py $(GRADE_RULES)/iommu_slice_$(GRADE).toml --def $(GRADE_SLICE_BUILD)/final/iommu_slice.def

grade-slvt-top:
	@$(PYTHON_EXE) $(ROOT)/scripts/measure_slvt.py $(GRADE_RULES)/iommu_top_$(GRADE).toml --def $(GRADE_TOP_BUILD)/final/iommu_top.def

.PHONY: grade-flat-timing grade-clock-report grade-ir-sum grade-scan-shift grade-xcheck grade-floorplan-slice \
  grade-floorplan-top grade-utilization grade-channels grade-slvt-slice grade-slvt-top

# the change's own run at the grade's period: it passes on the changed rtl, and the frozen rtl under the
# changed bench installs the late prefetch fill and fails
GRADE_CHANGE := $(GRADE_BUILD)/change
GRADE_CHANGE_ARGS := +test=late_prefetch +period_ns=0.909
GRADE_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
change_files = $(GRADE_CELL_MODELS) $(subst $(GRADE_SRC)/rtl/,$(1)/,$(GRADE_TOP_RTL) \
  $(filter-out %/iommu_pkg.sv %/clock_gate.sv,$(GRADE_SLICE_RTL))) $(ROOT)/rtl/models/fakeram7_128x64.sv \
  $(GRADE_SRC)/tb/iommu_ref_model.sv $(GRADE_SRC)/tb/iommu_tb.sv

grade-change-test: eco-sources
	@mkdir -p $(GRADE_CHANGE)
	@printf '%s\n' $(call change_files,$(GRADE_SRC)/rtl) > $(GRADE_CHANGE)/changed.f
	@printf '%s\n' $(call change_files,$(ROOT)/rtl) > $(GRADE_CHANGE)/frozen.f
	@$(call SIM_BENCH,$(GRADE_CHANGE)/changed.f,iommu_tb,8,$(GRADE_CHANGE_ARGS),$(GRADE_CHANGE)/changed.log) \
	  || (grep -v warning $(GRADE_CHANGE)/changed.log | tail -20; false)
	@grep -q '^BENCH PASS' $(GRADE_CHANGE)/changed.log || (echo 'FAIL: no BENCH PASS on the changed rtl'; false)
	@echo 'changed rtl: late_prefetch passes'
	@if $(call SIM_BENCH,$(GRADE_CHANGE)/frozen.f,iommu_tb,8,$(GRADE_CHANGE_ARGS),$(GRADE_CHANGE)/frozen.log); then \
	  echo 'FAIL: late_prefetch passes on the frozen rtl'; false; fi
	@grep -q 'prefetch fill .* installed' $(GRADE_CHANGE)/frozen.log || (echo 'FAIL: the frozen rtl fails for another cause'; \
	  grep -v warning $(GRADE_CHANGE)/frozen.log | tail -10; false)
	@echo "frozen rtl: late_prefetch fails, $$(grep -c '^ERROR' $(GRADE_CHANGE)/frozen.log) errors on installed late fills"

.PHONY: grade-change-test

# hand-off views of the grade's top, one session a corner, with the grade slice's views of that corner
# the top's layout also takes SLVT cells (flow/top/top.mk)
GRADE_TOP_VIEWS := $(GRADE_TOP_BUILD)/views
GRADE_TOP_DB := $(GRADE_TOP_BUILD)/9_eco.odb
GRADE_TOP_DEF := $(GRADE_TOP_BUILD)/final/iommu_top.def
GRADE_TOP_SDC := $(ROOT)/constraints/iommu_top_$(GRADE).func.sdc
GRADE_TOP_SETTINGS := $(ROOT)/flow/top/settings_$(GRADE).tcl
GRADE_VIEW_CORNERS := slow fast typical
grade_top_libs = $(call kit_libs,$(1),$(GRADE_VT)) $(GRADE_SLICE_BUILD)/views/iommu_slice_$(2).lib
GRADE_TOP_VIEWS_ENV = DESIGN=iommu_top BUILD=$(GRADE_TOP_BUILD) TOP_ODB=$(GRADE_TOP_DB) VIEWS=$(GRADE_TOP_VIEWS) \
  FLOW_DIR=$(ROOT)/flow PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(GRADE_TOP_SETTINGS) SDC=$(GRADE_TOP_SDC) \
  LIBS_SLOW='$(call grade_top_libs,SS,slow)' LIBS_TYPICAL='$(call grade_top_libs,TT,typical)' \
  LIBS_FAST='$(call grade_top_libs,FF,fast)' SLICE_TYPICAL_ONLY=0 THREADS=$(GRADE_THREADS)

grade-top-views: grade-top-gds
	@mkdir -p $(GRADE_TOP_VIEWS)/logs
	@echo 'grade top views'
	@$(foreach corner,$(GRADE_VIEW_CORNERS),CORNER=$(corner) $(GRADE_TOP_VIEWS_ENV) \
	  $(call PNR_RUN,$(ROOT)/flow/top/handoff.tcl,$(GRADE_TOP_VIEWS)/logs/views_$(corner).log) &&) true
	@$(PYTHON_EXE) $(ROOT)/scripts/check_abstract.py --lef $(GRADE_TOP_VIEWS)/iommu_top.lef --def $(GRADE_TOP_DEF) \
	  --tech $(TECH_LEF) > $(GRADE_TOP_VIEWS)/logs/check_abstract.log || (cat $(GRADE_TOP_VIEWS)/logs/check_abstract.log; false)
	@cat $(GRADE_TOP_VIEWS)/logs/check_abstract.log

.PHONY: grade-top-views

# the released changed pair timed at the grade's period, each level alone and both flat
START_SLICE_RUN ?= $(ROOT)/build/eco/signoff/iommu_slice_eco
START_TOP_RUN ?= $(ROOT)/build/eco/signoff/iommu_top_eco
START_SLICE_VIEWS ?= $(ROOT)/build/eco/slice/views
START_REPORTS ?= $(GRADE_BUILD)/start

start_session = TIMING_CORNER=$(2) TIMING_REPORTS=$(START_REPORTS)/$(1)/$(2) THREADS=$(GRADE_THREADS) \
  TIMING_SDC=$(ROOT)/constraints/$(3)_$(GRADE).func.sdc TIMING_TOP=$(3) \
  $(call PNR_RUN,$(ROOT)/scripts/timing_endpoints.tcl,$(START_REPORTS)/logs/$(1)_$(2).log) && \
  grep -h '^setup\|^hold' $(START_REPORTS)/logs/$(1)_$(2).log | sed 's/^/$(1) $(2) /';

grade-start:
	@mkdir -p $(START_REPORTS)/logs
	@$(foreach corner,$(GRADE_CORNERS),\
	  TIMING_LIBS='$(GRADE_LIBS_$(corner))' TIMING_NETLISTS=$(START_SLICE_RUN)/layout/final.v \
	  TIMING_SPEFS=$(START_SLICE_RUN)/parasitics/$(corner).spef $(call start_session,slice,$(corner),iommu_slice))
	@$(foreach corner,$(GRADE_CORNERS),\
	  TIMING_LIBS='$(call kit_libs,$(corner),$(GRADE_VT)) $(START_SLICE_VIEWS)/iommu_slice_$(call view_corner,$(corner)).lib' \
	  TIMING_NETLISTS=$(START_TOP_RUN)/layout/final.v \
	  TIMING_SPEFS=$(START_TOP_RUN)/parasitics/$(corner).spef $(call start_session,top,$(corner),iommu_top))
	@$(foreach corner,$(GRADE_CORNERS),\
	  TIMING_LIBS='$(GRADE_LIBS_$(corner))' TIMING_NETLISTS='$(START_SLICE_RUN)/layout/final.v $(START_TOP_RUN)/layout/final.v' \
	  TIMING_SPEFS='$(START_TOP_RUN)/parasitics/$(corner).spef u_slice_*=$(START_SLICE_RUN)/parasitics/$(corner).spef' \
	  $(call start_session,flat,$(corner),iommu_top))

.PHONY: grade-start

# an include leaves the including file's default goal as it was
.DEFAULT_GOAL := $(GRADE_GOAL)
