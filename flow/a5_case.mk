ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
A5_CASE_GOAL := $(.DEFAULT_GOAL)
include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/sim.mk
include $(ROOT)/flow/kit.mk
include $(ROOT)/flow/a1_sources.mk

# design review row A5 on the A1 bench: a demand miss granted at the edge at which a configuration
# reset clears the registers looks up with their reset values on the A0 and the released A1 rtl, so
# a5_reset_grant must fail there with wrong faults alone; clearing ENABLE before the reset, and an
# invalidation of kind 0 before ENABLE is set again, must pass on both; the fixed A1 rtl takes the
# registers at the grant, so all three cases pass on it, with no faulting miss to recover from
A5_CASE_BUILD ?= $(ROOT)/build/a5/case
A5_CASE_SRC := $(ROOT)/build/a5/src
A5_CASE_PATCH := $(ROOT)/tests/a5/tb.patch
A5_CASE_RELEASED := $(ROOT)/build/a5/released
A5_CASE_RELEASED_PATCHES := $(ROOT)/eco/a1/rtl.patch
A5_CASE_A1_RTL ?= $(A5_CASE_RELEASED)/rtl
A5_CASE_FIXED_RTL ?= $(A1_SOURCES)/rtl
A5_CASE_A0_RTL ?= $(ROOT)/build/eco/src/rtl
A5_CASE_SEED := 21
A5_CASE_PERIOD := 1.0
A5_CASE_WORKAROUND_ARGS ?=
A5_CASE_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
A5_CASE_WRONG_FAULT := got fault 1 paddr 0x0 len [0-9]* write [0-9]*, expected fault 0 paddr
SIM_THREADS := 1

A5_CASE_RUNS := $(foreach rtl,a1 a0 fixed,$(rtl)_reset_grant $(rtl)_workaround $(rtl)_recovery)
a5_case_rtl = $(firstword $(subst _, ,$(1)))
a5_case_name = a5_$(patsubst $(call a5_case_rtl,$(1))_%,%,$(1))

# the patched sources exist only once a1-sources has run, so the lists are expanded in recipes alone
a5_case_files = $(A5_CASE_CELL_MODELS) $(1)/common/iommu_pkg.sv $(1)/common/clock_gate.sv $(1)/common/reset_sync.sv \
  $(1)/top/walker_pkg.sv $(sort $(filter-out %/walker_pkg.sv,$(wildcard $(1)/top/*.sv))) $(sort $(wildcard $(1)/slice/*.sv)) \
  $(ROOT)/rtl/models/fakeram7_128x64.sv $(A5_CASE_SRC)/tb/iommu_ref_model.sv $(A5_CASE_SRC)/tb/iommu_tb.sv

# the released A1 rtl is the first change's rtl with the A1 patches that come before the fixes, made
# again only when one of them changes
$(A5_CASE_RELEASED).inputs: eco-sources FORCE
	@mkdir -p $(dir $@)
	@cd $(ROOT) && find $(patsubst $(ROOT)/%,%,$(ECO_SOURCES)/rtl) -type f | LC_ALL=C sort | xargs -r sha256sum > $@.new
	@cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(A5_CASE_RELEASED_PATCHES)) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(A5_CASE_RELEASED)/applied: $(A5_CASE_RELEASED).inputs
	@rm -rf $(A5_CASE_RELEASED)
	@mkdir -p $(A5_CASE_RELEASED)
	@cp -r $(ECO_SOURCES)/rtl $(A5_CASE_RELEASED)/rtl
	@for patch in $(A5_CASE_RELEASED_PATCHES); do \
	  patch -p1 -d $(A5_CASE_RELEASED) --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	    > $(A5_CASE_RELEASED)/patch.log 2>&1 || { cat $(A5_CASE_RELEASED)/patch.log; exit 1; }; \
	done
	@rm -f $(A5_CASE_RELEASED)/patch.log
	@printf '%s\n' $(notdir $(A5_CASE_RELEASED_PATCHES)) > $@

# the A1 bench, copied and patched afresh for every run
$(A5_CASE_SRC)/applied: a1-sources FORCE
	@rm -rf $(A5_CASE_SRC)
	@mkdir -p $(A5_CASE_SRC)
	@cp -r $(A1_SOURCES)/tb $(A5_CASE_SRC)/tb
	@patch -p1 -d $(A5_CASE_SRC) --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $(A5_CASE_PATCH) \
	  > $(A5_CASE_SRC)/patch.log 2>&1 || { cat $(A5_CASE_SRC)/patch.log; exit 1; }
	@rm -f $(A5_CASE_SRC)/patch.log
	@echo a5/tb.patch > $@

$(A5_CASE_BUILD)/a1.f: $(A5_CASE_SRC)/applied $(A5_CASE_RELEASED)/applied
	@mkdir -p $(dir $@)
	@printf '%s\n' $(call a5_case_files,$(A5_CASE_A1_RTL)) > $@

$(A5_CASE_BUILD)/fixed.f: $(A5_CASE_SRC)/applied
	@mkdir -p $(dir $@)
	@printf '%s\n' $(call a5_case_files,$(A5_CASE_FIXED_RTL)) > $@

$(A5_CASE_BUILD)/a0.f: $(A5_CASE_SRC)/applied
	@mkdir -p $(dir $@)
	@printf '%s\n' $(call a5_case_files,$(A5_CASE_A0_RTL)) > $@

# a failing run is a result here, so each run keeps the simulator's exit code beside its log; no miss
# faults at the reset on the fixed rtl, so its recovery case expects none
$(addprefix $(A5_CASE_BUILD)/,$(addsuffix .log,$(A5_CASE_RUNS))): $(A5_CASE_BUILD)/%.log: $(A5_CASE_BUILD)/a1.f $(A5_CASE_BUILD)/a0.f $(A5_CASE_BUILD)/fixed.f
	@echo "$(call a5_case_name,$*) on the $(call a5_case_rtl,$*) rtl"
	@$(call SIM_BENCH,$(A5_CASE_BUILD)/$(call a5_case_rtl,$*).f,iommu_tb,$(A5_CASE_SEED),+test=$(call a5_case_name,$*) \
	  +period_ns=$(A5_CASE_PERIOD) $(if $(filter %_workaround,$*),$(A5_CASE_WORKAROUND_ARGS)) \
	  $(if $(filter fixed_recovery,$*),+a5_faulting=0),$@); echo $$? > $@.rc

$(A5_CASE_BUILD)/a1_workaround_skip.log: $(A5_CASE_BUILD)/a1.f
	@echo 'a5_workaround without its ENABLE clear on the a1 rtl'
	@$(call SIM_BENCH,$<,iommu_tb,$(A5_CASE_SEED),+test=a5_workaround +a5_skip_disable +period_ns=$(A5_CASE_PERIOD),$@); echo $$? > $@.rc

# $(1) log, $(2) what ran: a failure, by wrong faults alone
define a5_case_failure
	@if [ "$$(cat $(1).rc)" = 0 ]; then echo 'FAIL: $(2) passes, so design review row A5 must change'; false; fi
	@grep -q '^BENCH FAIL' $(1) || (grep -v warning $(1) | tail -20; echo 'FAIL: $(2) did not run to its end'; false)
	@grep -q '$(A5_CASE_WRONG_FAULT)' $(1) || (grep -v warning $(1) | tail -20; echo 'FAIL: $(2) fails with no wrong fault'; false)
	@if grep '^ERROR edge' $(1) | grep -v '$(A5_CASE_WRONG_FAULT)'; then echo 'FAIL: $(2) also fails for the causes above'; false; fi
endef

# $(1) log, $(2) what ran
define a5_case_pass
	@if [ "$$(cat $(1).rc)" != 0 ] || ! grep -q '^BENCH PASS' $(1); then \
	  grep -v warning $(1) | tail -20; echo 'FAIL: $(2) fails'; false; fi
endef

a5_case_count = $$(grep -c '$(A5_CASE_WRONG_FAULT)' $(1))
a5_case_offsets = $$(sed -n 's/^note: wrong faults after misses taken at //p' $(1))

# $(1) rtl
define a5_case_checks
	$(call a5_case_failure,$(A5_CASE_BUILD)/$(1)_reset_grant.log,a5_reset_grant on the $(1) rtl)
	@echo "erratum A5: a5_reset_grant fails on the $(1) rtl, $(call a5_case_count,$(A5_CASE_BUILD)/$(1)_reset_grant.log) wrong faults, after the miss taken at $(call a5_case_offsets,$(A5_CASE_BUILD)/$(1)_reset_grant.log)"
	$(call a5_case_pass,$(A5_CASE_BUILD)/$(1)_workaround.log,a5_workaround on the $(1) rtl)
	@echo "$(1) rtl: a5_workaround passes, with $$(sed -n 's/^note: configuration reset sequence with //p' $(A5_CASE_BUILD)/$(1)_workaround.log)"
	$(call a5_case_pass,$(A5_CASE_BUILD)/$(1)_recovery.log,a5_recovery on the $(1) rtl)
	@echo "$(1) rtl: a5_recovery passes, $$(sed -n 's/^note: recovered/recovered/p' $(A5_CASE_BUILD)/$(1)_recovery.log)"
endef

a5-case-test: $(addprefix $(A5_CASE_BUILD)/,$(addsuffix .log,$(A5_CASE_RUNS)))
	$(call a5_case_checks,a1)
	$(call a5_case_checks,a0)
	$(call a5_case_pass,$(A5_CASE_BUILD)/fixed_reset_grant.log,a5_reset_grant on the fixed A1 rtl)
	@echo "fixed A1 rtl: a5_reset_grant passes, wrong faults after misses taken at $$(sed -n 's/^note: wrong faults after misses taken at //p' $(A5_CASE_BUILD)/fixed_reset_grant.log)"
	$(call a5_case_pass,$(A5_CASE_BUILD)/fixed_workaround.log,a5_workaround on the fixed A1 rtl)
	@echo "fixed A1 rtl: a5_workaround passes, with $$(sed -n 's/^note: configuration reset sequence with //p' $(A5_CASE_BUILD)/fixed_workaround.log)"
	$(call a5_case_pass,$(A5_CASE_BUILD)/fixed_recovery.log,a5_recovery on the fixed A1 rtl)
	@echo "fixed A1 rtl: a5_recovery passes, $$(sed -n 's/^note: recovered/recovered/p' $(A5_CASE_BUILD)/fixed_recovery.log)"

a5-case-bad-input-test: $(A5_CASE_BUILD)/a1_workaround_skip.log
	$(call a5_case_failure,$<,a5_workaround without its ENABLE clear on the a1 rtl)
	@echo "bad input seen: a5_workaround without its ENABLE clear fails on the a1 rtl, $(call a5_case_count,$<) wrong faults, after the miss taken at $(call a5_case_offsets,$<)"

.PHONY: a5-case-test a5-case-bad-input-test

# an include leaves the including file's default goal as it was
.DEFAULT_GOAL := $(A5_CASE_GOAL)
