A1_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
A1_SOURCES_GOAL := $(.DEFAULT_GOAL)

# stepping A1 patches the sources of the first change: its copy is made from the patched copy of
# eco-sources, so that the released levels keep the sources they were released with
ECO_SOURCES_MK ?= $(A1_ROOT)/flow/eco_sources.mk
include $(ECO_SOURCES_MK)

A1_SOURCES := $(A1_ROOT)/build/a1/src
A1_PATCHES = $(sort $(wildcard $(A1_ROOT)/eco/a1/*.patch))

# hashes of the first change's copy and of every A1 patch, renewed only when one of them changes
$(A1_ROOT)/build/a1/src.inputs: $(ECO_SOURCES)/applied FORCE
	@mkdir -p $(dir $@)
	@cd $(ECO_SOURCES) && find . -type f | LC_ALL=C sort | xargs -r sha256sum > $@.new
	@cd $(A1_ROOT) && printf '%s\n' $(patsubst $(A1_ROOT)/%,%,$(A1_PATCHES)) | xargs -r sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# patches apply in name order, and one that needs fuzz, leaves a reject or was already applied fails
$(A1_SOURCES)/applied: $(A1_ROOT)/build/a1/src.inputs
	@echo 'a1 sources'
	@rm -rf $(A1_SOURCES)
	@mkdir -p $(dir $(A1_SOURCES))
	@cp -r $(ECO_SOURCES) $(A1_SOURCES)
	@rm -f $(A1_SOURCES)/applied
	@for patch in $(A1_PATCHES); do \
	  echo "  a1/$$(basename $$patch)"; \
	  patch -p1 -d $(A1_SOURCES) --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	    > $(A1_SOURCES)/patch.log 2>&1 || { cat $(A1_SOURCES)/patch.log; exit 1; }; \
	done
	@rm -f $(A1_SOURCES)/patch.log
	@(cat $(ECO_SOURCES)/applied; printf 'a1/%s\n' $(notdir $(A1_PATCHES))) > $@

# runs side by side name the copy made beforehand, so that none of them makes it again while another reads it
ifeq ($(A1_SOURCES_MADE),1)
a1-sources: ;
else
a1-sources: $(A1_SOURCES)/applied
endif

.PHONY: a1-sources

# an include leaves the including file's default goal as it was
.DEFAULT_GOAL := $(A1_SOURCES_GOAL)
