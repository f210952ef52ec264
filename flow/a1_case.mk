ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
A1_CASE_GOAL := $(.DEFAULT_GOAL)
include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/sim.mk
include $(ROOT)/flow/kit.mk
include $(ROOT)/flow/a1_sources.mk

# stepping A1's own run at both grades' periods: it passes on the A1 rtl, and the A0 rtl under the
# A1 bench installs prefetch fills that arrive with PREFETCH_ENABLE clear, and fails
A1_CASE_BUILD ?= $(ROOT)/build/a1/case
A1_CASE_SRC := $(ROOT)/build/a1/src
A1_CASE_RTL ?= $(A1_CASE_SRC)/rtl
A1_CASE_A0_RTL ?= $(ROOT)/build/eco/src/rtl
A1_CASE_ARGS := +test=a1_prefetch_gate +seed=9
A1_CASE_SEED := 9
A1_CASE_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# the patched sources exist only once a1-sources has run, so the lists are expanded in recipes alone
a1_case_files = $(A1_CASE_CELL_MODELS) $(1)/common/iommu_pkg.sv $(1)/common/clock_gate.sv $(1)/common/reset_sync.sv \
  $(1)/top/walker_pkg.sv $(sort $(filter-out %/walker_pkg.sv,$(wildcard $(1)/top/*.sv))) $(sort $(wildcard $(1)/slice/*.sv)) \
  $(ROOT)/rtl/models/fakeram7_128x64.sv $(A1_CASE_SRC)/tb/iommu_ref_model.sv $(A1_CASE_SRC)/tb/iommu_tb.sv

# one period: $(1) in ns
define a1_case_period
	@$(call SIM_BENCH,$(A1_CASE_BUILD)/a1.f,iommu_tb,$(A1_CASE_SEED),$(A1_CASE_ARGS) +period_ns=$(1),$(A1_CASE_BUILD)/a1_$(1).log) \
	  || (grep -v warning $(A1_CASE_BUILD)/a1_$(1).log | tail -20; false)
	@grep -q '^BENCH PASS' $(A1_CASE_BUILD)/a1_$(1).log || (echo 'FAIL: no BENCH PASS on the A1 rtl at $(1) ns'; false)
	@echo "A1 rtl, $(1) ns: a1_prefetch_gate passes"
	@if $(call SIM_BENCH,$(A1_CASE_BUILD)/a0.f,iommu_tb,$(A1_CASE_SEED),$(A1_CASE_ARGS) +period_ns=$(1),$(A1_CASE_BUILD)/a0_$(1).log); then \
	  echo 'FAIL: a1_prefetch_gate passes on the A0 rtl at $(1) ns'; false; fi
	@grep -q '^ERROR .* installed with PREFETCH_ENABLE clear' $(A1_CASE_BUILD)/a0_$(1).log \
	  || (echo 'FAIL: the A0 rtl fails at $(1) ns for another cause'; grep -v warning $(A1_CASE_BUILD)/a0_$(1).log | tail -10; false)
	@if grep '^ERROR edge' $(A1_CASE_BUILD)/a0_$(1).log | grep -v 'installed with PREFETCH_ENABLE clear'; then \
	  echo 'FAIL: the A0 rtl also fails at $(1) ns for the causes above'; false; fi
	@echo "A0 rtl, $(1) ns: a1_prefetch_gate fails, $$(grep -c '^ERROR edge' $(A1_CASE_BUILD)/a0_$(1).log) errors, all on prefetch fills installed with PREFETCH_ENABLE clear"
endef

a1-case-test: a1-sources
	@mkdir -p $(A1_CASE_BUILD)
	@printf '%s\n' $(call a1_case_files,$(A1_CASE_RTL)) > $(A1_CASE_BUILD)/a1.f
	@printf '%s\n' $(call a1_case_files,$(A1_CASE_A0_RTL)) > $(A1_CASE_BUILD)/a0.f
	$(call a1_case_period,1.0)
	$(call a1_case_period,0.909)

.PHONY: a1-case-test

# an include leaves the including file's default goal as it was
.DEFAULT_GOAL := $(A1_CASE_GOAL)
