ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/flow/kit.mk

# sign-off runs of both levels, which may also name partial runs
SLICE_RUN ?= $(ROOT)/build/signoff/iommu_slice
TOP_RUN ?= $(ROOT)/build/signoff/iommu_top
FLAT_BUILD ?= $(ROOT)/build/flat
FLAT_THREADS ?= 4

MACRO_LIBS := $(LIB_DIR)/fakeram7_128x64.lib
# the top's layout also takes SLVT cells
FLAT_VT := $(VT) SLVT
FLAT_LIBS_SS = $(call kit_libs,SS,$(FLAT_VT)) $(MACRO_LIBS)
FLAT_LIBS_FF = $(call kit_libs,FF,$(FLAT_VT)) $(MACRO_LIBS)
FLAT_MODES := func shift
FLAT_SDC_func ?= $(ROOT)/constraints/iommu_top.func.sdc
FLAT_SDC_shift ?= $(ROOT)/constraints/iommu_top.shift.sdc
FLAT_CORNERS := SS FF

FLAT_ENV = TOP=iommu_top SLICE=iommu_slice SLICE_COPIES=8 THREADS=$(FLAT_THREADS) \
  TOP_NETLIST=$(TOP_RUN)/layout/final.v SLICE_NETLIST=$(SLICE_RUN)/layout/final.v

# flat timing, one session for each mode and corner
# every session runs, and the target fails after the last one if any failed
flat_session = { FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS='$(FLAT_LIBS_$(2))' \
  FLAT_SDC=$(FLAT_SDC_$(1)) FLAT_REPORTS=$(FLAT_BUILD)/timing/$(1)/$(2) \
  TOP_SPEF=$(TOP_RUN)/parasitics/$(2).spef SLICE_SPEF=$(SLICE_RUN)/parasitics/$(2).spef $(FLAT_ENV) \
  $(call PNR_RUN,$(ROOT)/scripts/flat_timing.tcl,$(FLAT_BUILD)/logs/timing_$(1)_$(2).log) && \
  grep -h '^FIGURE\|^PASS' $(FLAT_BUILD)/logs/timing_$(1)_$(2).log; } || failed=1;

flat-timing:
	@mkdir -p $(FLAT_BUILD)/logs
	@failed=0; $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,$(mode),$(corner)))) exit $$failed

.PHONY: flat-timing

# clock insertion and skew at both levels, one session a corner in the functional mode
clock_session = { FLAT_CORNER=$(1) FLAT_LIBS='$(FLAT_LIBS_$(1))' FLAT_SDC=$(FLAT_SDC_func) \
  FLAT_REPORTS=$(FLAT_BUILD)/clocks/$(1) TOP_SPEF=$(TOP_RUN)/parasitics/$(1).spef SLICE_SPEF=$(SLICE_RUN)/parasitics/$(1).spef \
  MACROS=fakeram7_128x64 SLICE_CLOCK=clk $(FLAT_ENV) \
  $(call PNR_RUN,$(ROOT)/scripts/clock_report.tcl,$(FLAT_BUILD)/logs/clocks_$(1).log) && \
  grep -h '^FIGURE\|^PASS' $(FLAT_BUILD)/logs/clocks_$(1).log; } || failed=1;

clock-report:
	@mkdir -p $(FLAT_BUILD)/logs
	@failed=0; $(foreach corner,$(FLAT_CORNERS),$(call clock_session,$(corner))) exit $$failed

.PHONY: clock-report

# static ir drop of both levels, added rail by rail
ir-sum:
	@python3 $(ROOT)/scripts/ir_sum.py --slice $(SLICE_RUN) --top $(TOP_RUN)

.PHONY: ir-sum

# worst setup and hold slack between clk and cfg_clk at the top, on its sign-off run's own database and
# parasitics, from which the Integration notes give the skew allowed between the two clock pins
cross_clock_session = { XCLK_RUN=$(TOP_RUN) XCLK_CORNER=$(1) openroad -no_splash -no_init -threads $(FLAT_THREADS) \
  -exit $(ROOT)/scripts/cross_clock_slack.tcl > $(FLAT_BUILD)/logs/cross_clock_$(1).log 2>&1 && \
  grep -h '^SLACK' $(FLAT_BUILD)/logs/cross_clock_$(1).log; } || { tail -3 $(FLAT_BUILD)/logs/cross_clock_$(1).log; failed=1; };

cross-clock:
	@mkdir -p $(FLAT_BUILD)/logs
	@failed=0; $(foreach corner,$(FLAT_CORNERS),$(call cross_clock_session,$(corner))) exit $$failed

.PHONY: cross-clock
