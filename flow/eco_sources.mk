ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_GOAL := $(.DEFAULT_GOAL)

ECO_SOURCES := $(ECO_ROOT)/build/eco/src
ECO_FOLDERS := rtl tb designs constraints signoff model tests/cases
ECO_PATCHES = $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))

# hashes of every copied file and every patch, renewed only when one of them changes
$(ECO_ROOT)/build/eco/src.inputs: FORCE
	@mkdir -p $(dir $@)
	@cd $(ECO_ROOT) && find $(ECO_FOLDERS) -type f | LC_ALL=C sort | xargs -r sha256sum > $@.new
	@cd $(ECO_ROOT) && printf '%s\n' $(patsubst $(ECO_ROOT)/%,%,$(ECO_PATCHES)) | xargs -r sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# patches apply in name order, and one that needs fuzz, leaves a reject or was already applied fails
$(ECO_SOURCES)/applied: $(ECO_ROOT)/build/eco/src.inputs
	@echo 'eco sources'
	@rm -rf $(ECO_SOURCES)
	@mkdir -p $(ECO_SOURCES)
	@cd $(ECO_ROOT) && cp -r --parents $(ECO_FOLDERS) $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  echo "  $$(basename $$patch)"; \
	  patch -p1 -d $(ECO_SOURCES) --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	    > $(ECO_SOURCES)/patch.log 2>&1 || { cat $(ECO_SOURCES)/patch.log; exit 1; }; \
	done
	@rm -f $(ECO_SOURCES)/patch.log
	@printf '%s\n' $(notdir $(ECO_PATCHES)) > $@

eco-sources: $(ECO_SOURCES)/applied

FORCE:
.PHONY: eco-sources FORCE

# an include leaves the including file's default goal as it was
.DEFAULT_GOAL := $(ECO_GOAL)
