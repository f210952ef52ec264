ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FIXES_CASE_GOAL := $(.DEFAULT_GOAL)
include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/sim.mk
include $(ROOT)/flow/kit.mk
include $(ROOT)/flow/a1_sources.mk

# the A1 rtl's fixes of the fault drain and of the lookup that a command starts again: each case fails on
# the released A1 rtl with its own wrong result or early INV_DONE, and passes on the fixed A1 rtl, and so
# does a1_fixes, which runs all three for the bench's list of runs
FIXES_CASE_BUILD ?= $(ROOT)/build/fixes
FIXES_CASE_SRC := $(FIXES_CASE_BUILD)/src
FIXES_CASE_RELEASED_PATCHES := $(ROOT)/eco/a1/rtl.patch
FIXES_CASE_SEED := 23
FIXES_CASE_PERIOD := 1.0
FIXES_CASE_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_THREADS := 1

# each case's plusargs, the failing line that it must give on the released A1 rtl, and every failing line
# that it may give there, as extended expressions
FIXES_CASE_ARGS_inv_fault_drain := +test=inv_fault_drain +seed=10
FIXES_CASE_SIGNATURE_inv_fault_drain := fault data at write - [0-9]+, INV_DONE at write [+] [0-9]+, before the fault of page
FIXES_CASE_ACCEPTED_inv_fault_drain := $(FIXES_CASE_SIGNATURE_inv_fault_drain)|old mapping of vaddr 0x[0-9a-f]+ used after INV_DONE
FIXES_CASE_WHAT_inv_fault_drain := early INV_DONE
FIXES_CASE_WRONG_RESULT := got fault [01] paddr 0x[0-9a-f]+ len [0-9]+ write [01], expected fault
FIXES_CASE_ARGS_restart_context := +test=restart_context +seed=11
FIXES_CASE_SIGNATURE_restart_context := $(FIXES_CASE_WRONG_RESULT)
FIXES_CASE_ACCEPTED_restart_context := $(FIXES_CASE_WRONG_RESULT)
FIXES_CASE_WHAT_restart_context := results from the old array
FIXES_CASE_ARGS_restart_root := +test=restart_root +seed=12
FIXES_CASE_SIGNATURE_restart_root := $(FIXES_CASE_WRONG_RESULT)
FIXES_CASE_ACCEPTED_restart_root := $(FIXES_CASE_WRONG_RESULT)
FIXES_CASE_WHAT_restart_root := results from the old tree
FIXES_CASE_ARGS_a1_fixes := +test=a1_fixes +seed=10
FIXES_CASE_SIGNATURE_a1_fixes := $(FIXES_CASE_SIGNATURE_inv_fault_drain)
FIXES_CASE_ACCEPTED_a1_fixes := $(FIXES_CASE_ACCEPTED_inv_fault_drain)|$(FIXES_CASE_WRONG_RESULT)
FIXES_CASE_WHAT_a1_fixes := early INV_DONE

FIXES_CASE_TESTS := inv_fault_drain restart_context restart_root a1_fixes
FIXES_CASE_RUNS := $(foreach rtl,released fixed,$(addprefix $(rtl)_,$(FIXES_CASE_TESTS)))
fixes_case_rtl = $(firstword $(subst _, ,$(1)))
fixes_case_name = $(patsubst $(call fixes_case_rtl,$(1))_%,%,$(1))

# hashes of what the copies are made from, renewed only when one of them changes
$(FIXES_CASE_BUILD)/src.inputs: a1-sources FORCE
	@mkdir -p $(dir $@)
	@cd $(ROOT) && find $(patsubst $(ROOT)/%,%,$(ECO_SOURCES)/rtl $(A1_SOURCES)/rtl $(A1_SOURCES)/tb) -type f \
	  | LC_ALL=C sort | xargs -r sha256sum > $@.new
	@cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(FIXES_CASE_RELEASED_PATCHES)) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the released A1 rtl is the first change's rtl with the A1 patches that come before the fixes; the copies
# are made again only when their inputs change, so that no other target's copy is touched
$(FIXES_CASE_SRC)/applied: $(FIXES_CASE_BUILD)/src.inputs
	@echo 'fixes case sources'
	@rm -rf $(FIXES_CASE_SRC)
	@mkdir -p $(FIXES_CASE_SRC)/released $(FIXES_CASE_SRC)/fixed
	@cp -r $(ECO_SOURCES)/rtl $(FIXES_CASE_SRC)/released/rtl
	@for patch in $(FIXES_CASE_RELEASED_PATCHES); do \
	  patch -p1 -d $(FIXES_CASE_SRC)/released --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	    > $(FIXES_CASE_SRC)/patch.log 2>&1 || { cat $(FIXES_CASE_SRC)/patch.log; exit 1; }; \
	done
	@rm -f $(FIXES_CASE_SRC)/patch.log
	@cp -r $(A1_SOURCES)/rtl $(FIXES_CASE_SRC)/fixed/rtl
	@cp -r $(A1_SOURCES)/tb $(FIXES_CASE_SRC)/tb
	@printf 'released: %s\n' $(notdir $(FIXES_CASE_RELEASED_PATCHES)) > $@

# the copies exist only once their rule has run, so the lists are expanded in recipes alone
fixes_case_files = $(FIXES_CASE_CELL_MODELS) $(1)/common/iommu_pkg.sv $(1)/common/clock_gate.sv $(1)/common/reset_sync.sv \
  $(1)/top/walker_pkg.sv $(sort $(filter-out %/walker_pkg.sv,$(wildcard $(1)/top/*.sv))) $(sort $(wildcard $(1)/slice/*.sv)) \
  $(ROOT)/rtl/models/fakeram7_128x64.sv $(FIXES_CASE_SRC)/tb/iommu_ref_model.sv $(FIXES_CASE_SRC)/tb/iommu_tb.sv

$(FIXES_CASE_BUILD)/released.f $(FIXES_CASE_BUILD)/fixed.f: $(FIXES_CASE_BUILD)/%.f: $(FIXES_CASE_SRC)/applied
	@printf '%s\n' $(call fixes_case_files,$(FIXES_CASE_SRC)/$*/rtl) > $@

# a failing run is a result here, so each run keeps the simulator's exit code beside its log
$(addprefix $(FIXES_CASE_BUILD)/,$(addsuffix .log,$(FIXES_CASE_RUNS))): $(FIXES_CASE_BUILD)/%.log: $(FIXES_CASE_BUILD)/released.f $(FIXES_CASE_BUILD)/fixed.f FORCE
	@echo "$(call fixes_case_name,$*) on the $(call fixes_case_rtl,$*) A1 rtl"
	@$(call SIM_BENCH,$(FIXES_CASE_BUILD)/$(call fixes_case_rtl,$*).f,iommu_tb,$(FIXES_CASE_SEED),$(FIXES_CASE_ARGS_$(call fixes_case_name,$*)) +period_ns=$(FIXES_CASE_PERIOD),$@); echo $$? > $@.rc

fixes_case_log = $(FIXES_CASE_BUILD)/$(1)_$(2).log

# $(1) case: a failure on the released A1 rtl by its own failing lines alone
define fixes_case_failure
	@if [ "$$(cat $(call fixes_case_log,released,$(1)).rc)" = 0 ]; then echo 'FAIL: $(1) passes on the released A1 rtl'; false; fi
	@grep -q '^BENCH FAIL' $(call fixes_case_log,released,$(1)) \
	  || (grep -v warning $(call fixes_case_log,released,$(1)) | tail -20; echo 'FAIL: $(1) did not run to its end on the released A1 rtl'; false)
	@grep -Eq '$(FIXES_CASE_SIGNATURE_$(1))' $(call fixes_case_log,released,$(1)) \
	  || (grep -v warning $(call fixes_case_log,released,$(1)) | tail -20; echo 'FAIL: $(1) fails on the released A1 rtl without $(FIXES_CASE_WHAT_$(1))'; false)
	@if grep '^ERROR edge' $(call fixes_case_log,released,$(1)) | grep -Ev '$(FIXES_CASE_ACCEPTED_$(1))'; then \
	  echo 'FAIL: $(1) also fails on the released A1 rtl for the causes above'; false; fi
	@echo "released A1 rtl: $(1) fails, $$(grep -Ec '$(FIXES_CASE_SIGNATURE_$(1))' $(call fixes_case_log,released,$(1))) $(FIXES_CASE_WHAT_$(1))"
endef

# $(1) case
define fixes_case_pass
	@if [ "$$(cat $(call fixes_case_log,fixed,$(1)).rc)" != 0 ] || ! grep -q '^BENCH PASS' $(call fixes_case_log,fixed,$(1)); then \
	  grep -v warning $(call fixes_case_log,fixed,$(1)) | tail -20; echo 'FAIL: $(1) fails on the fixed A1 rtl'; false; fi
	@echo "fixed A1 rtl: $(1) passes"
endef

# the drain must also fail where the fault's data returns 5 edges before the command
fixes-case-test: $(addprefix $(FIXES_CASE_BUILD)/,$(addsuffix .log,$(FIXES_CASE_RUNS)))
	$(call fixes_case_failure,inv_fault_drain)
	@grep -q 'fault data at write - 5, INV_DONE' $(call fixes_case_log,released,inv_fault_drain) \
	  || (echo 'FAIL: inv_fault_drain gives no early INV_DONE with the data at write - 5 on the released A1 rtl'; false)
	@echo "released A1 rtl: INV_DONE comes before the old fault with its data at $$(sed -nE 's/.*fault data at (write - [0-9]+), INV_DONE.*/\1/p' \
	  $(call fixes_case_log,released,inv_fault_drain) | paste -sd, | sed 's/,/, /g')"
	$(call fixes_case_pass,inv_fault_drain)
	$(call fixes_case_failure,restart_context)
	$(call fixes_case_pass,restart_context)
	$(call fixes_case_failure,restart_root)
	$(call fixes_case_pass,restart_root)
	$(call fixes_case_failure,a1_fixes)
	@grep -Eq '$(FIXES_CASE_WRONG_RESULT)' $(call fixes_case_log,released,a1_fixes) \
	  || (echo 'FAIL: a1_fixes gives no result from an old array or tree on the released A1 rtl'; false)
	@echo "released A1 rtl: a1_fixes also gives $$(grep -Ec '$(FIXES_CASE_WRONG_RESULT)' $(call fixes_case_log,released,a1_fixes)) results from an old array or tree"
	$(call fixes_case_pass,a1_fixes)

.PHONY: fixes-case-test

# an include leaves the including file's default goal as it was
.DEFAULT_GOAL := $(FIXES_CASE_GOAL)
