MASK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MASK_GOAL := $(.DEFAULT_GOAL)
include $(MASK_ROOT)/flow/kit.mk

PYTHON_EXE ?= python3
MASK_SCRIPT := $(MASK_ROOT)/scripts/check_mask_layers.py
MASK_LAYER_FILES := $(PLATFORM_DIR)/KLayout/asap7.lyp $(PLATFORM_DIR)/KLayout/asap7.lyt

# one A1 gds against its A0 gds: $(call mask_check,A0,A1,REPORT,OPTIONS)
# OPTIONS takes --top CELL or --top A0CELL=A1CELL, and --pair A0CELL=A1CELL for renamed cells
mask_check = $(PYTHON_EXE) $(MASK_SCRIPT) --a0 $(1) --a1 $(2) --report $(3) \
  --lyp $(word 1,$(MASK_LAYER_FILES)) --lyt $(word 2,$(MASK_LAYER_FILES)) $(4)

# a report as a file target: $(eval $(call mask_check_rule,REPORT,A0,A1,OPTIONS))
# a failed check leaves REPORT.failed and no REPORT, so that the next make runs it again
define mask_check_rule
$(1): $(2) $(3) $(MASK_SCRIPT) $(MASK_LAYER_FILES)
	@mkdir -p $$(dir $$@)
	@rm -f $$@ $$@.failed
	@$$(call mask_check,$(2),$(3),$$@.new,$(4)) > /dev/null; status=$$$$?; \
	  grep '^DIFF\|^UNKNOWN\|^ERROR\|^metal and via masks\|^SUMMARY' $$@.new; \
	  if [ $$$$status -eq 0 ]; then mv $$@.new $$@; else mv $$@.new $$@.failed; exit 1; fi
endef

# a pair named on the command line, whose report is written whatever the outcome
MASK_OPTIONS = $(if $(MASK_TOP),--top $(MASK_TOP)) $(foreach pair,$(MASK_PAIRS),--pair $(pair))
mask-check:
	@if [ -z "$(A0_GDS)" ] || [ -z "$(A1_GDS)" ] || [ -z "$(MASK_REPORT)" ]; then \
	  echo 'mask-check needs A0_GDS, A1_GDS and MASK_REPORT'; exit 2; fi
	@mkdir -p $(dir $(MASK_REPORT))
	@$(call mask_check,$(A0_GDS),$(A1_GDS),$(MASK_REPORT),$(MASK_OPTIONS)) > /dev/null; status=$$?; \
	  grep '^DIFF\|^UNKNOWN\|^ERROR\|^metal and via masks\|^SUMMARY' $(MASK_REPORT); exit $$status

mask-check-test:
	@PYTHON_EXE=$(PYTHON_EXE) bash $(MASK_ROOT)/tests/a1/test_check_mask_layers.sh

.PHONY: mask-check mask-check-test

# an include leaves the including file's default goal as it was
.DEFAULT_GOAL := $(MASK_GOAL)
