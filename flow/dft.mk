ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/sim.mk
include $(ROOT)/flow/kit.mk

DFT_BUILD ?= $(ROOT)/build/dft
SEED ?= 1
SRAM_MODEL := $(ROOT)/rtl/models/fakeram7_128x64.sv

SLICE_RTL = $(ROOT)/rtl/common/iommu_pkg.sv $(ROOT)/rtl/common/clock_gate.sv \
  $(sort $(wildcard $(ROOT)/rtl/slice/*.sv))
TOP_RTL = $(SLICE_RTL) $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/top/walker_pkg.sv \
  $(sort $(filter-out $(ROOT)/rtl/top/walker_pkg.sv,$(wildcard $(ROOT)/rtl/top/*.sv)))

# cell models
# the kit models its regular cells only, so the low-threshold cells get renamed copies
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(filter-out %/dff.v,$(wildcard $(CELL_MODEL_DIR)/*.v))
LOW_VT_MODELS := $(DFT_BUILD)/cells/low_vt.v
CLOCK_GATE_MODEL := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(LOW_VT_MODELS): $(CELL_MODELS)
	@mkdir -p $(dir $@)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CELL_MODELS) > $@
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(CELL_MODELS) >> $@

# netlists
# filler and tap cells hold no logic and would only slow the run
SLICE_SCAN_NETLIST ?= $(firstword $(wildcard $(ROOT)/build/slice/final/iommu_slice.v) $(ROOT)/build/slice/5_global.v)
SLICE_SCAN_LOG ?= $(ROOT)/build/slice/logs/global.log
TOP_SCAN_DB ?= $(ROOT)/build/top/6_placed.odb
TOP_SCAN_LOG ?= $(ROOT)/build/top/logs/global.log

strip_fillers = sed -E '/^ (FILLER|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$/d' $(1) > $(2)

FORCE:
.PHONY: FORCE

# content stamps, so that a netlist named on the command line is taken up even where it is older
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,$(DFT_BUILD)/slice/netlist.inputs,$(SLICE_SCAN_NETLIST)))
$(DFT_BUILD)/slice/iommu_slice.v: $(DFT_BUILD)/slice/netlist.inputs
	@$(call strip_fillers,$(SLICE_SCAN_NETLIST),$@)

# the top's routed netlist once it exists, and before that one written from its placed database
TOP_SCAN_NETLIST ?= $(wildcard $(ROOT)/build/top/final/iommu_top.v)
ifneq ($(TOP_SCAN_NETLIST),)
$(eval $(call stamp,$(DFT_BUILD)/top/netlist.inputs,$(TOP_SCAN_NETLIST)))
$(DFT_BUILD)/top/iommu_top_full.v: $(DFT_BUILD)/top/netlist.inputs
	@cp $(TOP_SCAN_NETLIST) $@
else
$(eval $(call stamp,$(DFT_BUILD)/top/netlist.inputs,$(TOP_SCAN_DB) $(ROOT)/tests/scan/write_netlist.tcl))
$(DFT_BUILD)/top/iommu_top_full.v: $(DFT_BUILD)/top/netlist.inputs
	@NETLIST_DB=$(TOP_SCAN_DB) NETLIST=$@ $(call PNR_RUN,$(ROOT)/tests/scan/write_netlist.tcl,$(DFT_BUILD)/top/write_netlist.log)
endif

$(DFT_BUILD)/top/iommu_top.v: $(DFT_BUILD)/top/iommu_top_full.v
	@$(call strip_fillers,$<,$@)

# scan shift
# chain lengths come from the stitching stage's report and must account for every scan flop of the netlist
$(eval $(call stamp,$(DFT_BUILD)/slice/log.inputs,$(SLICE_SCAN_LOG)))
$(eval $(call stamp,$(DFT_BUILD)/top/log.inputs,$(TOP_SCAN_LOG)))

$(DFT_BUILD)/slice/scan_chains_pkg.sv: $(DFT_BUILD)/slice/iommu_slice.v $(DFT_BUILD)/slice/log.inputs $(ROOT)/tests/scan/chain_lengths.tcl
	@tclsh $(ROOT)/tests/scan/chain_lengths.tcl $@ $(SLICE_SCAN_LOG) $(DFT_BUILD)/slice/iommu_slice.v

$(DFT_BUILD)/top/scan_chains_pkg.sv: $(DFT_BUILD)/slice/iommu_slice.v $(DFT_BUILD)/top/iommu_top.v \
  $(DFT_BUILD)/slice/log.inputs $(DFT_BUILD)/top/log.inputs $(ROOT)/tests/scan/chain_lengths.tcl
	@tclsh $(ROOT)/tests/scan/chain_lengths.tcl $@ $(SLICE_SCAN_LOG) $(DFT_BUILD)/slice/iommu_slice.v \
	  $(TOP_SCAN_LOG) $(DFT_BUILD)/top/iommu_top.v

SCAN_LEVEL_NETLISTS_slice = $(DFT_BUILD)/slice/iommu_slice.v
SCAN_LEVEL_NETLISTS_top = $(DFT_BUILD)/slice/iommu_slice.v $(DFT_BUILD)/top/iommu_top.v
SCAN_LEVEL_DEFINES_top = SCAN_TOP

# file lists, rewritten only where the list itself changes
define file_list
$(1): $(2) FORCE
	@mkdir -p $$(dir $$@)
	@printf '%s\n' $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define scan_level
$(eval $(call file_list,$(DFT_BUILD)/$(1)/scan.f,$(CELL_MODELS) $(LOW_VT_MODELS) $(SRAM_MODEL) $(SCAN_LEVEL_NETLISTS_$(1)) \
  $(DFT_BUILD)/$(1)/scan_chains_pkg.sv $(ROOT)/tests/scan/scan_shift_tb.sv))

scan-shift-$(1): $(DFT_BUILD)/$(1)/scan.f
	@echo 'scan shift, $(1)'
	@$$(call SIM_GATE_CHECK,$$<,scan_shift_tb,$(SEED),$(SCAN_LEVEL_DEFINES_$(1)),$(DFT_BUILD)/$(1)/scan_shift.log)
	@grep -q 'scan shift: .* passed' $(DFT_BUILD)/$(1)/scan_shift.log || (tail -20 $(DFT_BUILD)/$(1)/scan_shift.log; false)
	@grep -h 'scan shift:' $(DFT_BUILD)/$(1)/scan_shift.log
endef
$(eval $(call scan_level,slice))
$(eval $(call scan_level,top))

scan-shift: scan-shift-slice scan-shift-top

# four-state start
# both levels, each from its rtl and from its netlist
$(eval $(call file_list,$(DFT_BUILD)/xcheck/top_rtl.f,$(CLOCK_GATE_MODEL) $(SRAM_MODEL) $(TOP_RTL) \
  $(ROOT)/tests/xcheck/xcheck_tb.sv))
$(eval $(call file_list,$(DFT_BUILD)/xcheck/slice_rtl.f,$(CLOCK_GATE_MODEL) $(SRAM_MODEL) $(SLICE_RTL) \
  $(ROOT)/tests/xcheck/xcheck_tb.sv))
$(eval $(call file_list,$(DFT_BUILD)/xcheck/slice_netlist.f,$(CELL_MODELS) $(LOW_VT_MODELS) $(SRAM_MODEL) \
  $(DFT_BUILD)/slice/iommu_slice.v $(ROOT)/tests/xcheck/xcheck_tb.sv))

$(eval $(call file_list,$(DFT_BUILD)/xcheck/top_netlist.f,$(CELL_MODELS) $(LOW_VT_MODELS) $(SRAM_MODEL) \
  $(DFT_BUILD)/slice/iommu_slice.v $(DFT_BUILD)/top/iommu_top.v $(ROOT)/tests/xcheck/xcheck_tb.sv))

XCHECK_DEFINES_top_rtl = XCHECK_TOP
XCHECK_DEFINES_top_netlist = XCHECK_TOP

define xcheck_run
xcheck-$(1): $(DFT_BUILD)/xcheck/$(1).f
	@echo 'four-state start, $(1)'
	@$$(call $(2),$$<,xcheck_tb,$(SEED),$(XCHECK_DEFINES_$(1)),$(DFT_BUILD)/xcheck/$(1).log)
	@grep -q 'four-state start: .* passed' $(DFT_BUILD)/xcheck/$(1).log || (tail -20 $(DFT_BUILD)/xcheck/$(1).log; false)
	@grep -h 'four-state start:' $(DFT_BUILD)/xcheck/$(1).log
endef
$(eval $(call xcheck_run,top_rtl,SIM_CHECK))
$(eval $(call xcheck_run,slice_rtl,SIM_CHECK))
$(eval $(call xcheck_run,slice_netlist,SIM_GATE_CHECK))
$(eval $(call xcheck_run,top_netlist,SIM_GATE_CHECK))

xcheck: xcheck-top_rtl xcheck-slice_rtl xcheck-slice_netlist xcheck-top_netlist

.PHONY: scan-shift scan-shift-slice scan-shift-top xcheck xcheck-top_rtl xcheck-slice_rtl xcheck-slice_netlist \
  xcheck-top_netlist
