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
