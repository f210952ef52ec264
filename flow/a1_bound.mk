ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
A1_BOUND_GOAL := $(.DEFAULT_GOAL)
include $(ROOT)/flow/a1_sources.mk

# the slice's prefetch bound at stepping A1, proved with sby on the A1 sources of a1-sources
A1_BOUND_BUILD := $(ROOT)/build/a1/bound
A1_BOUND_DIR := $(ROOT)/formal/a1_bound
A1_BOUND_SBY := bound.sby

# one sby task: $(1) task, $(2) the status it must end with
# sby runs from the folder of its file, because the paths in its file are relative to it
define a1_bound_task
	@mkdir -p $(A1_BOUND_BUILD)
	@cd $(A1_BOUND_DIR) && sby -f -d $(A1_BOUND_BUILD)/$(1) $(A1_BOUND_SBY) $(1) > $(A1_BOUND_BUILD)/$(1).log 2>&1; true
	@grep -v 'Treating .*undriven' $(A1_BOUND_BUILD)/$(1).log | grep -E 'summary: (engine|  failed|counterexample)|DONE' || true
	@test -f $(A1_BOUND_BUILD)/$(1)/status || (echo 'FAIL: $(1) gave no status'; false)
	@grep -q '^$(2) ' $(A1_BOUND_BUILD)/$(1)/status || (echo "FAIL: $(1) ended $$(cut -d' ' -f1 $(A1_BOUND_BUILD)/$(1)/status), not $(2)"; false)
endef

# a task that must fail on the assertion $(2), with a trace
define a1_bound_failure
	$(call a1_bound_task,$(1),FAIL)
	@grep -q 'failed assertion slice_bound.$(2) ' $(A1_BOUND_BUILD)/$(1).log || (echo 'FAIL: $(1) failed, but not on $(2)'; false)
	@ls $(A1_BOUND_BUILD)/$(1)/engine_*/trace.vcd > /dev/null 2>&1 || (echo 'FAIL: $(1) left no trace'; false)
	@echo "$(1): fails on $(2) as expected"
endef

# the gate alone: proved on the A1 rtl, and failing on the A0 rtl, which installs whatever ctl_prefetch is
a1-gate-proof: a1-sources
	$(call a1_bound_task,gate,PASS)
	@echo 'a1 gate: prefetch_off_installs_nothing proved on the A1 rtl'
	$(call a1_bound_failure,gate_a0,prefetch_off_installs_nothing)

# an install at the bound, 25 edges after the push
a1-bound-cover: a1-sources
	$(call a1_bound_task,cover,PASS)
	@echo 'a1 bound: an install 25 edges after its push is reached'

# the wait bound, by induction in three steps: the lemmas, the queue's wait when a prefetch fill arrives, and the wait itself
a1-bound-proof: a1-gate-proof a1-bound-cover
	$(call a1_bound_task,lemmas,PASS)
	$(call a1_bound_task,arrival,PASS)
	$(call a1_bound_task,wait,PASS)
	@echo 'a1 bound: gate, cover, lemmas, arrival and wait pass'

a1-bound-bad-input-test: a1-sources
	$(call a1_bound_failure,wait_short,prefetch_install_in_time)

.PHONY: a1-gate-proof a1-bound-cover a1-bound-proof a1-bound-bad-input-test

# an include leaves the including file's default goal as it was
.DEFAULT_GOAL := $(A1_BOUND_GOAL)
