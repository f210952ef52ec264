HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_GOAL := $(.DEFAULT_GOAL)

HANDOFF := $(HANDOFF_ROOT)/build/handoff
HANDOFF_SLICE := $(HANDOFF_ROOT)/build/eco/slice
HANDOFF_TOP := $(HANDOFF_ROOT)/build/eco/top
HANDOFF_TOP_VIEWS := $(HANDOFF_TOP)/views
HANDOFF_PYTHON ?= python3

# both levels after the change
# they start from the frozen levels' routed databases, which make signoff builds, and neither flow remakes those
handoff-files:
	@$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/flow/eco_top.mk eco-top-gds eco-views
	@$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/flow/eco_top.mk eco-top-views eco-top-abstract-test
	@echo 'handoff'
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_TOP)/final/iommu_top.gds $(HANDOFF)/iommu_top.gds
	cp $(HANDOFF_TOP_VIEWS)/iommu_top.lef $(HANDOFF)/iommu_top.lef
	cp $(foreach corner,slow typical fast,$(HANDOFF_TOP_VIEWS)/iommu_top_$(corner).lib) $(HANDOFF)/
	cp $(HANDOFF_TOP_VIEWS)/iommu_top.v $(HANDOFF)/iommu_top.v
	cp $(HANDOFF_TOP)/final/iommu_top.spef $(HANDOFF)/iommu_top.spef
	cp $(HANDOFF_ROOT)/constraints/iommu_top.func.sdc $(HANDOFF_ROOT)/constraints/iommu_top.shift.sdc $(HANDOFF)/
	cp $(HANDOFF_TOP_VIEWS)/iommu_top.sdc $(HANDOFF)/iommu_top.views.sdc
	cp $(HANDOFF_SLICE)/final/iommu_slice.gds $(HANDOFF)/iommu_slice.gds
	cp $(HANDOFF_SLICE)/views/iommu_slice.lef $(HANDOFF)/iommu_slice.lef
	cp $(foreach corner,slow typical fast,$(HANDOFF_SLICE)/views/iommu_slice_$(corner).lib) $(HANDOFF)/
	cp $(HANDOFF_SLICE)/final/iommu_slice.v $(HANDOFF)/iommu_slice.v
	cp $(HANDOFF_SLICE)/final/iommu_slice.spef $(HANDOFF)/iommu_slice.spef
	cp $(HANDOFF_ROOT)/constraints/iommu_slice.func.sdc $(HANDOFF_ROOT)/constraints/iommu_slice.shift.sdc $(HANDOFF)/
	cp $(HANDOFF_SLICE)/final/iommu_slice.sdc $(HANDOFF)/iommu_slice.views.sdc
	cp $(HANDOFF_SLICE)/10_eco.odb $(HANDOFF)/iommu_slice_eco.odb
	cp $(HANDOFF_SLICE)/final/iommu_slice.def $(HANDOFF)/iommu_slice_eco.def
	@cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON) scripts/handoff_budgets.py signoff/iommu_slice_eco.toml signoff/iommu_slice.toml \
	  --lef $(HANDOFF)/iommu_slice.lef --output $(HANDOFF)/iommu_slice_budgets.rst
	@cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON) scripts/handoff_budgets.py signoff/iommu_top_eco.toml signoff/iommu_top.toml \
	  --lef $(HANDOFF)/iommu_top.lef --plan doc/integration.rst --output $(HANDOFF)/iommu_top_budgets.rst

define HANDOFF_README
IOMMU range-translation subsystem, hand-off after the slice ECO
Built by make handoff from commit $(shell git -C $(HANDOFF_ROOT) rev-parse --short HEAD)$(if $(shell git -C $(HANDOFF_ROOT) status --porcelain --untracked-files=no), with uncommitted changes).

iommu_top.gds            the top, with the eight changed slices merged in
iommu_top.lef            the top's abstract, with the signal layers blocked over the notched outline only
iommu_top_slow.lib       timing model of the top and its eight slices at SS, 0.63 V, 100 C
iommu_top_typical.lib    timing model of the top and its eight slices at TT, 0.70 V, 25 C
iommu_top_fast.lib       timing model of the top and its eight slices at FF, 0.77 V, 0 C
iommu_top.v              routed netlist of the top, with the slices as instances
iommu_top.spef           extracted parasitics of the routed top, without the slices' own
iommu_top.func.sdc       functional mode constraints of the top
iommu_top.shift.sdc      scan shift constraints of the top
iommu_top.views.sdc      the top's functional constraints as its timing models were written from them
iommu_top_budgets.rst    the top's port budgets, generated from the sign-off configuration and the Integration notes
iommu_slice.gds          the changed slice
iommu_slice.lef          the slice's abstract, unchanged by the ECO
iommu_slice_slow.lib     timing model at SS, 0.63 V, 100 C
iommu_slice_typical.lib  timing model at TT, 0.70 V, 25 C
iommu_slice_fast.lib     timing model at FF, 0.77 V, 0 C
iommu_slice.v            routed netlist
iommu_slice.spef         extracted parasitics of the routed slice
iommu_slice.func.sdc     functional mode constraints
iommu_slice.shift.sdc    scan shift constraints
iommu_slice.views.sdc    the functional constraints as the timing models were written from them
iommu_slice_budgets.rst  port budgets, generated from the sign-off configuration and the Design plan
iommu_slice_eco.odb      the ECO's final database
iommu_slice_eco.def      the same layout as DEF
MANIFEST                 sha256 of every other file

The kit has one set of extraction rules, so each SPEF serves the slow, typical and fast corners.
The top's abstract is as large as the outline's bounding box, since the kit's technology LEF has no OVERLAP layer.
The notch is left open on every layer, and its outline is given in the Integration notes.
The SRAM fakeram7_128x64 has no layout in the kit and stays an empty cell in both GDS files.
Its timing view is typical only, so every path through it, at the slice and in the models, is an estimate.
The mode constraints read the sign-off command's helper /opt/signoff/sdc.tcl, which counts port delays
from the mean clock arrival at the registers. The views' SDC is written from the functional mode without port drivers.
The ODB opens only in the router that wrote it (tools/README.rst). Other tools read the DEF.
Placement, clocks, power, test and resets are given in the repository's Integration notes.
endef

# readme and manifest, written last so that a folder without a manifest is known to be incomplete
handoff: handoff-files
	$(file >$(HANDOFF)/README,$(HANDOFF_README))
	@cd $(HANDOFF) && find . -maxdepth 1 -type f ! -name MANIFEST -printf '%f\n' | LC_ALL=C sort | xargs sha256sum > MANIFEST
	@cat $(HANDOFF)/MANIFEST

.PHONY: handoff handoff-files

# an include leaves the including file's default goal as it was
.DEFAULT_GOAL := $(HANDOFF_GOAL)
