ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_TOP_GOAL := $(.DEFAULT_GOAL)
include $(ROOT)/flow/eco.mk

ECO_TOP := iommu_top
ECO_TOP_BUILD ?= $(ROOT)/build/eco/top
ECO_TOP_START := $(ROOT)/build/top
ECO_TOP_THREADS := 4

# the top's own rules, run in the copy with the post-change slice
# the routed start is copied in and never remade there, so no stage before the fix runs again
# the late stages' environment is given again only to hold the router to the thread count above
ECO_TOP_MAKE = $(MAKE) --no-print-directory -f $(ROOT)/flow/top/top.mk -o $(ECO_TOP_BUILD)/8_route.odb \
  TOP_BUILD=$(ECO_TOP_BUILD) SLICE_VIEWS=$(ECO_BUILD)/views SLICE_GDS=$(ECO_BUILD)/final/$(ECO_DESIGN).gds \
  "TOP_LATE_ENV=\$$(TOP_ENV) LIBS_FAST='\$$(TOP_LIBS_FAST)' THREADS=$(ECO_TOP_THREADS)"

# routed start of the frozen top
$(ECO_TOP_BUILD)/8_route.odb: $(ECO_TOP_START)/8_route.odb
	@mkdir -p $(ECO_TOP_BUILD)/logs
	cp $< $@

$(ECO_TOP_BUILD)/reports/cts_delay_steps.tcl: $(ECO_TOP_START)/reports/cts_delay_steps.tcl
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO_TOP_BUILD)/synth/$(ECO_TOP).v: $(ECO_TOP_START)/synth/$(ECO_TOP).v
	@mkdir -p $(dir $@)
	cp $< $@

ECO_TOP_COPIES := $(ECO_TOP_BUILD)/8_route.odb $(ECO_TOP_BUILD)/reports/cts_delay_steps.tcl $(ECO_TOP_BUILD)/synth/$(ECO_TOP).v

# the top's fix stage on the copy: clock trim and north-port hold with the new slice views
eco-top-layout: $(ECO_TOP_COPIES) $(ECO_BUILD)/views/$(ECO_DESIGN)_slow.lib
	@$(ECO_TOP_MAKE) $(ECO_TOP_BUILD)/final/$(ECO_TOP).def

eco-top-gds: eco-top-layout $(ECO_BUILD)/final/$(ECO_DESIGN).gds
	@$(ECO_TOP_MAKE) $(ECO_TOP_BUILD)/final/$(ECO_TOP).gds

eco-top: eco-design eco-top-gds

.PHONY: eco-top-layout eco-top-gds eco-top

# routed netlist of the changed top
# the top's stages write none, so it is written from the fixed database as the frozen top's scan shift
# writes its own from the placed one
ECO_TOP_DB ?= $(ECO_TOP_BUILD)/9_eco.odb
ECO_TOP_NETLIST ?= $(ECO_TOP_BUILD)/final/$(ECO_TOP).v
ECO_TOP_NETLIST_LOG ?= $(ECO_TOP_BUILD)/logs/netlist.log
$(eval $(call eco_stamp,$(ECO_TOP_NETLIST).inputs,$(ECO_TOP_DB) $(ROOT)/tests/scan/write_netlist.tcl))
$(ECO_TOP_NETLIST): $(ECO_TOP_NETLIST).inputs
	@echo 'eco top netlist'
	@mkdir -p $(dir $@) $(dir $(ECO_TOP_NETLIST_LOG))
	@NETLIST_DB=$(ECO_TOP_DB) NETLIST=$@ $(call PNR_RUN,$(ROOT)/tests/scan/write_netlist.tcl,$(ECO_TOP_NETLIST_LOG))

eco-top-netlist: $(ECO_TOP_NETLIST)

# scan shift and four-state start on the changed pair
# the top's fix stage adds no flops, so the top's own chains are those of the frozen top's stitching
ECO_DFT_BUILD ?= $(ROOT)/build/eco/dft
ECO_SLICE_NETLIST ?= $(ECO_BUILD)/final/$(ECO_DESIGN).v
ECO_SCAN_LOG ?= $(ECO_BUILD)/logs/eco.log
ECO_TOP_SCAN_LOG ?= $(ECO_TOP_START)/logs/global.log
ECO_DFT = $(MAKE) --no-print-directory -f $(ROOT)/flow/dft.mk DFT_BUILD=$(ECO_DFT_BUILD) \
  SLICE_SCAN_NETLIST=$(ECO_SLICE_NETLIST) SLICE_SCAN_LOG=$(ECO_SCAN_LOG) \
  TOP_SCAN_NETLIST=$(ECO_TOP_NETLIST) TOP_SCAN_LOG=$(ECO_TOP_SCAN_LOG)

eco-scan-shift: $(ECO_TOP_NETLIST)
	@$(ECO_DFT) scan-shift

eco-xcheck: $(ECO_TOP_NETLIST)
	@$(ECO_DFT) xcheck-slice_netlist xcheck-top_netlist

# one session, so that the two never write the shared netlist copies at once
eco-dft: $(ECO_TOP_NETLIST)
	@$(ECO_DFT) scan-shift xcheck-slice_netlist xcheck-top_netlist

# utilization and slvt share of the routed changed pair
# the top has no utilization window, so only the slice's is measured
ECO_SLICE_DEF ?= $(ECO_BUILD)/final/$(ECO_DESIGN).def
ECO_TOP_DEF ?= $(ECO_TOP_BUILD)/final/$(ECO_TOP).def

eco-utilization:
	@$(PYTHON_EXE) $(ROOT)/scripts/measure_utilization.py $(ROOT)/scripts/floorplan/iommu_slice.toml --stage routed --def $(ECO_SLICE_DEF)

eco-slvt-slice:
	@$(PYTHON_EXE) $(ROOT)/scripts/measure_slvt.py $(ROOT)/scripts/floorplan/iommu_slice.toml --def $(ECO_SLICE_DEF)

eco-slvt-top:
	@$(PYTHON_EXE) $(ROOT)/scripts/measure_slvt.py $(ROOT)/scripts/floorplan/iommu_top.toml --def $(ECO_TOP_DEF)

eco-slvt: eco-slvt-slice eco-slvt-top

.PHONY: eco-top-netlist eco-scan-shift eco-xcheck eco-dft eco-utilization eco-slvt-slice eco-slvt-top eco-slvt

# hand-off views of the changed top, one session a corner, with the changed slice's views of that corner
# the top's layout also takes SLVT cells (flow/top/top.mk)
ECO_TOP_VIEWS ?= $(ECO_TOP_BUILD)/views
ECO_TOP_SLICE_VIEWS ?= $(ECO_BUILD)/views
ECO_TOP_SDC := $(ROOT)/constraints/$(ECO_TOP).func.sdc
ECO_TOP_VT := $(VT) SLVT
ECO_TOP_CORNERS := slow fast typical
eco_top_libs = $(call kit_libs,$(1),$(ECO_TOP_VT)) $(ECO_TOP_SLICE_VIEWS)/$(ECO_DESIGN)_$(2).lib
ECO_TOP_VIEWS_ENV = DESIGN=$(ECO_TOP) BUILD=$(ECO_TOP_BUILD) TOP_ODB=$(ECO_TOP_DB) VIEWS=$(ECO_TOP_VIEWS) \
  FLOW_DIR=$(ROOT)/flow PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(ROOT)/flow/top/settings.tcl SDC=$(ECO_TOP_SDC) \
  LIBS_SLOW='$(call eco_top_libs,SS,slow)' LIBS_TYPICAL='$(call eco_top_libs,TT,typical)' \
  LIBS_FAST='$(call eco_top_libs,FF,fast)' SLICE_TYPICAL_ONLY=0 THREADS=$(ECO_TOP_THREADS)

$(eval $(call eco_values,$(ECO_TOP_VIEWS)/views.vars,'$(call eco_top_libs,SS,slow)' '$(call eco_top_libs,TT,typical)' '$(call eco_top_libs,FF,fast)'))
$(eval $(call eco_stamp,$(ECO_TOP_VIEWS)/views.inputs,$(ECO_TOP_DB) $(ECO_TOP_DEF) \
  $(foreach corner,$(ECO_TOP_CORNERS),$(ECO_TOP_SLICE_VIEWS)/$(ECO_DESIGN)_$(corner).lib) $(ECO_TOP_VIEWS)/views.vars \
  $(ROOT)/flow/top/handoff.tcl $(ROOT)/flow/top/abstract.tcl $(ROOT)/flow/session.tcl $(ROOT)/flow/top/settings.tcl \
  $(ECO_TOP_SDC) $(PNR_HOOKS) $(ROOT)/scripts/check_abstract.py))
$(ECO_TOP_VIEWS)/$(ECO_TOP)_slow.lib: $(ECO_TOP_VIEWS)/views.inputs
	@echo 'eco top views'
	@mkdir -p $(ECO_TOP_VIEWS)/logs
	@$(foreach corner,$(ECO_TOP_CORNERS),CORNER=$(corner) $(ECO_TOP_VIEWS_ENV) \
	  $(call PNR_RUN,$(ROOT)/flow/top/handoff.tcl,$(ECO_TOP_VIEWS)/logs/views_$(corner).log) &&) true
	@$(PYTHON_EXE) $(ROOT)/scripts/check_abstract.py --lef $(ECO_TOP_VIEWS)/$(ECO_TOP).lef --def $(ECO_TOP_DEF) \
	  --tech $(TECH_LEF) > $(ECO_TOP_VIEWS)/logs/check_abstract.log || (cat $(ECO_TOP_VIEWS)/logs/check_abstract.log; false)
	@cat $(ECO_TOP_VIEWS)/logs/check_abstract.log

# the top's database is made by eco-top-layout, which the hand-off runs first
eco-top-views: $(ECO_TOP_VIEWS)/$(ECO_TOP)_slow.lib

# the abstract's check passes the built abstract and fails on each bad copy of it
eco-top-abstract-test: $(ECO_TOP_VIEWS)/$(ECO_TOP)_slow.lib
	@$(PYTHON_EXE) $(ROOT)/scripts/test_check_abstract.py --lef $(ECO_TOP_VIEWS)/$(ECO_TOP).lef --def $(ECO_TOP_DEF) \
	  --tech $(TECH_LEF) --out $(ECO_TOP_VIEWS)/abstract_cases

.PHONY: eco-top-views eco-top-abstract-test

# flat timing, clock report and summed drops on the post-change pair of sign-off runs
ECO_SIGNOFF := $(ROOT)/build/eco/signoff
ECO_FLAT := $(MAKE) --no-print-directory -f $(ROOT)/flow/flat.mk SLICE_RUN=$(ECO_SIGNOFF)/iommu_slice_eco \
  TOP_RUN=$(ECO_SIGNOFF)/iommu_top_eco FLAT_BUILD=$(ROOT)/build/eco/flat

eco-flat-timing:
	@$(ECO_FLAT) flat-timing

eco-clock-report:
	@$(ECO_FLAT) clock-report

eco-ir-sum:
	@$(ECO_FLAT) ir-sum

.PHONY: eco-flat-timing eco-clock-report eco-ir-sum

# an include leaves the including file's default goal as it was
.DEFAULT_GOAL := $(ECO_TOP_GOAL)
