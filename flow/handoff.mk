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
	@$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/flow/eco_top.mk eco-top-gds eco-views eco-top-netlist
	@$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/flow/eco_top.mk eco-top-views eco-top-abstract-test
	@echo 'handoff'
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_TOP)/final/iommu_top.gds $(HANDOFF)/iommu_top.gds
	cp $(HANDOFF_TOP_VIEWS)/iommu_top.lef $(HANDOFF)/iommu_top.lef
	cp $(foreach corner,slow typical fast,$(HANDOFF_TOP_VIEWS)/iommu_top_$(corner).lib) $(HANDOFF)/
	cp $(HANDOFF_TOP_VIEWS)/iommu_top.v $(HANDOFF)/iommu_top.v
	cp $(HANDOFF_TOP)/final/iommu_top.spef $(HANDOFF)/iommu_top.spef
	cp $(HANDOFF_SLICE)/final/iommu_slice.gds $(HANDOFF)/iommu_slice.gds
	cp $(HANDOFF_SLICE)/views/iommu_slice.lef $(HANDOFF)/iommu_slice.lef
	cp $(foreach corner,slow typical fast,$(HANDOFF_SLICE)/views/iommu_slice_$(corner).lib) $(HANDOFF)/
	cp $(HANDOFF_SLICE)/final/iommu_slice.v $(HANDOFF)/iommu_slice.v
	cp $(HANDOFF_SLICE)/final/iommu_slice.spef $(HANDOFF)/iommu_slice.spef
	cp $(HANDOFF_SLICE)/10_eco.odb $(HANDOFF)/iommu_slice_eco.odb
	cp $(HANDOFF_SLICE)/final/iommu_slice.def $(HANDOFF)/iommu_slice_eco.def
	@cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON) scripts/handoff_budgets.py signoff/iommu_slice_eco.toml signoff/iommu_slice.toml \
	  --lef $(HANDOFF)/iommu_slice.lef --output $(HANDOFF)/iommu_slice_budgets.rst
	@cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON) scripts/handoff_budgets.py signoff/iommu_top_eco.toml signoff/iommu_top.toml \
	  --lef $(HANDOFF)/iommu_top.lef --plan doc/integration.rst --output $(HANDOFF)/iommu_top_budgets.rst

# the 1,100 MHz grade of both levels, built by make signoff-1100, under names of their own; the cells inside keep
# the names iommu_top and iommu_slice, since the grade takes the 1,000 MHz macro's place
HANDOFF_GRADE_SLICE := $(HANDOFF_ROOT)/build/grade_1100/slice
HANDOFF_GRADE_TOP := $(HANDOFF_ROOT)/build/grade_1100/top
HANDOFF_GRADE_TOP_VIEWS := $(HANDOFF_GRADE_TOP)/views

handoff-grade-files: handoff-files
	@$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/flow/grade_1100.mk grade-slice-views grade-top-views
	cp $(HANDOFF_GRADE_TOP)/final/iommu_top.gds $(HANDOFF)/iommu_top_1100.gds
	cp $(HANDOFF_GRADE_TOP_VIEWS)/iommu_top.lef $(HANDOFF)/iommu_top_1100.lef
	$(foreach corner,slow typical fast,cp $(HANDOFF_GRADE_TOP_VIEWS)/iommu_top_$(corner).lib $(HANDOFF)/iommu_top_1100_$(corner).lib;)
	cp $(HANDOFF_GRADE_TOP_VIEWS)/iommu_top.v $(HANDOFF)/iommu_top_1100.v
	cp $(HANDOFF_GRADE_TOP)/final/iommu_top.spef $(HANDOFF)/iommu_top_1100.spef
	cp $(HANDOFF_GRADE_SLICE)/final/iommu_slice.gds $(HANDOFF)/iommu_slice_1100.gds
	cp $(HANDOFF_GRADE_SLICE)/views/iommu_slice.lef $(HANDOFF)/iommu_slice_1100.lef
	$(foreach corner,slow typical fast,cp $(HANDOFF_GRADE_SLICE)/views/iommu_slice_$(corner).lib $(HANDOFF)/iommu_slice_1100_$(corner).lib;)
	cp $(HANDOFF_GRADE_SLICE)/final/iommu_slice.v $(HANDOFF)/iommu_slice_1100.v
	cp $(HANDOFF_GRADE_SLICE)/final/iommu_slice.spef $(HANDOFF)/iommu_slice_1100.spef
	cp $(HANDOFF_GRADE_SLICE)/9_route.odb $(HANDOFF)/iommu_slice_1100.odb
	cp $(HANDOFF_GRADE_SLICE)/final/iommu_slice.def $(HANDOFF)/iommu_slice_1100.def
	@cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON) scripts/handoff_budgets.py signoff/iommu_slice_1100.toml \
	  --lef $(HANDOFF)/iommu_slice_1100.lef --section "Speed grade: 1,100 MHz" --output $(HANDOFF)/iommu_slice_1100_budgets.rst
	@cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON) scripts/handoff_budgets.py signoff/iommu_top_1100.toml \
	  --lef $(HANDOFF)/iommu_top_1100.lef --plan doc/integration.rst --section "Speed grade: 1,100 MHz" \
	  --output $(HANDOFF)/iommu_top_1100_budgets.rst

# stepping A1 of both grades, laid out by make signoff-a1, under names of their own; the cells inside keep the
# names iommu_top and iommu_slice, since each A1 macro takes its A0 macro's place
HANDOFF_A1_SLICE := $(HANDOFF_ROOT)/build/a1/slice
HANDOFF_A1_TOP := $(HANDOFF_ROOT)/build/a1/top
HANDOFF_A1_GRADE_SLICE := $(HANDOFF_ROOT)/build/a1_1100/slice
HANDOFF_A1_GRADE_TOP := $(HANDOFF_ROOT)/build/a1_1100/top

# one A1 pair: $(1) the slice's build, $(2) the top's build, $(3) the slice's level, $(4) the top's level
define handoff_a1_pair
cp $(2)/final/iommu_top.gds $(HANDOFF)/$(4).gds
cp $(2)/views/iommu_top.lef $(HANDOFF)/$(4).lef
$(foreach corner,slow typical fast,cp $(2)/views/iommu_top_$(corner).lib $(HANDOFF)/$(4)_$(corner).lib;)
cp $(2)/views/iommu_top.v $(HANDOFF)/$(4).v
cp $(2)/final/iommu_top.spef $(HANDOFF)/$(4).spef
cp $(1)/final/iommu_slice.gds $(HANDOFF)/$(3).gds
cp $(1)/views/iommu_slice.lef $(HANDOFF)/$(3).lef
$(foreach corner,slow typical fast,cp $(1)/views/iommu_slice_$(corner).lib $(HANDOFF)/$(3)_$(corner).lib;)
cp $(1)/final/iommu_slice.v $(HANDOFF)/$(3).v
cp $(1)/final/iommu_slice.spef $(HANDOFF)/$(3).spef
cp $(1)/9_route.odb $(HANDOFF)/$(3).odb
cp $(1)/final/iommu_slice.def $(HANDOFF)/$(3).def
endef

handoff-a1-files: handoff-grade-files
	@$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/flow/a1_layout.mk A1_GRADE=1000 a1-slice-views a1-top-views
	@$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/flow/a1_layout.mk A1_GRADE=1100 A1_SOURCES_MADE=1 a1-slice-views a1-top-views
	$(call handoff_a1_pair,$(HANDOFF_A1_SLICE),$(HANDOFF_A1_TOP),iommu_slice_a1,iommu_top_a1)
	$(call handoff_a1_pair,$(HANDOFF_A1_GRADE_SLICE),$(HANDOFF_A1_GRADE_TOP),iommu_slice_1100_a1,iommu_top_1100_a1)
	@cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON) scripts/handoff_budgets.py signoff/iommu_slice_a1.toml signoff/iommu_slice_eco.toml \
	  --lef $(HANDOFF)/iommu_slice_a1.lef --output $(HANDOFF)/iommu_slice_a1_budgets.rst
	@cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON) scripts/handoff_budgets.py signoff/iommu_top_a1.toml signoff/iommu_top_eco.toml \
	  --lef $(HANDOFF)/iommu_top_a1.lef --plan doc/integration.rst --output $(HANDOFF)/iommu_top_a1_budgets.rst
	@cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON) scripts/handoff_budgets.py signoff/iommu_slice_1100_a1.toml signoff/iommu_slice_1100.toml \
	  --lef $(HANDOFF)/iommu_slice_1100_a1.lef --section "Speed grade: 1,100 MHz" --output $(HANDOFF)/iommu_slice_1100_a1_budgets.rst
	@cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON) scripts/handoff_budgets.py signoff/iommu_top_1100_a1.toml signoff/iommu_top_1100.toml \
	  --lef $(HANDOFF)/iommu_top_1100_a1.lef --plan doc/integration.rst --section "Speed grade: 1,100 MHz" \
	  --output $(HANDOFF)/iommu_top_1100_a1_budgets.rst

# stand-alone constraints
# the mode sdcs count port delays from the mean clock arrival through the sign-off helper, which the chip's
# timer lacks, so the timer resolves them on the routed level and writes them out with plain numbers
HANDOFF_SDC_WORK ?= $(HANDOFF)_sdc
HANDOFF_THREADS := 4
HANDOFF_CORNERS := SS TT FF
handoff_view = $(patsubst SS,slow,$(patsubst TT,typical,$(patsubst FF,fast,$(1))))
handoff_top_libs = $(call kit_libs,$(1),$(VT) SLVT) $(HANDOFF_SLICE)/views/iommu_slice_$(call handoff_view,$(1)).lib
handoff_slice_libs = $(call kit_libs,$(1),$(VT)) $(LIB_DIR)/fakeram7_128x64.lib
handoff_grade_top_libs = $(call kit_libs,$(1),$(VT) SLVT) $(HANDOFF_GRADE_SLICE)/views/iommu_slice_$(call handoff_view,$(1)).lib
handoff_grade_slice_libs = $(call kit_libs,$(1),$(VT) SLVT) $(LIB_DIR)/fakeram7_128x64.lib
handoff_a1_top_libs = $(call kit_libs,$(1),$(VT) SLVT) $(HANDOFF_A1_SLICE)/views/iommu_slice_$(call handoff_view,$(1)).lib
handoff_a1_grade_top_libs = $(call kit_libs,$(1),$(VT) SLVT) $(HANDOFF_A1_GRADE_SLICE)/views/iommu_slice_$(call handoff_view,$(1)).lib

# one mode of one level: $(1) design, $(2) mode sdc, $(3) routed netlist, $(4) its spef, $(5) the name of a function
# from a corner to its libraries, $(6) the stand-alone sdcs' path without the corner and .sdc (for example
# $(HANDOFF)/iommu_top.func), $(7) the corners if not HANDOFF_CORNERS
# the helper picks its reference registers from all the corners of a session, and sign-off times one corner to a
# session, so each corner gets its own copy, written in a session of that corner alone and timed again in a fresh one
resolve_output = $(strip $(1)).$(call handoff_view,$(2)).sdc
resolve_label = $(basename $(notdir $(call resolve_output,$(1),$(2))))
resolve_log = $(HANDOFF_SDC_WORK)/logs/$(call resolve_label,$(1),$(2))_$(3).log
resolve_run = { RESOLVE_STEP=$(1) RESOLVE_CORNER=$(2) RESOLVE_LIBS='$(strip $(call $(strip $(7)),$(2)))' \
  RESOLVE_DESIGN=$(strip $(3)) RESOLVE_SDC=$(strip $(4)) RESOLVE_NETLIST=$(strip $(5)) RESOLVE_SPEF=$(strip $(6)) \
  RESOLVE_OUTPUT=$(call resolve_output,$(8),$(2)) RESOLVE_LABEL=$(call resolve_label,$(8),$(2)) \
  RESOLVE_WORK=$(HANDOFF_SDC_WORK)/$(call resolve_label,$(8),$(2)) THREADS=$(HANDOFF_THREADS) \
  $(call PNR_RUN,$(HANDOFF_ROOT)/scripts/resolve_sdc.tcl,$(call resolve_log,$(8),$(2),$(1))); } && \
  grep -h '^WROTE\|^TIMED\|^PASS' $(call resolve_log,$(8),$(2),$(1))
resolve_sdc = $(foreach corner,$(or $(strip $(7)),$(HANDOFF_CORNERS)),rm -f $(call resolve_output,$(6),$(corner)); \
  { $(call resolve_run,write,$(corner),$(1),$(2),$(3),$(4),$(5),$(6)) && \
  $(call resolve_run,compare,$(corner),$(1),$(2),$(3),$(4),$(5),$(6)); } || failed=1;)

# the grade has a functional mode of its own and shares the 10 ns shift mode of 1,000 MHz
handoff_grade_sdc = $(HANDOFF_ROOT)/constraints/$(1)$(if $(filter func,$(2)),_1100).$(2).sdc

# every sdc of the hand-off: the two modes of each changed level at every corner, and the views' own
# every one runs, and the steps fail after the last one if any failed
# the levels' older sdcs go first, so that none is left over to be checked or shipped
define handoff_sdc_steps
@mkdir -p $(HANDOFF) $(HANDOFF_SDC_WORK)/logs
rm -f $(HANDOFF)/iommu_top.*.sdc $(HANDOFF)/iommu_slice.*.sdc $(HANDOFF)/iommu_top_1100.*.sdc $(HANDOFF)/iommu_slice_1100.*.sdc
rm -f $(HANDOFF)/iommu_top_a1.*.sdc $(HANDOFF)/iommu_slice_a1.*.sdc $(HANDOFF)/iommu_top_1100_a1.*.sdc $(HANDOFF)/iommu_slice_1100_a1.*.sdc
cp $(HANDOFF_TOP_VIEWS)/iommu_top.sdc $(HANDOFF)/iommu_top.views.sdc
cp $(HANDOFF_SLICE)/final/iommu_slice.sdc $(HANDOFF)/iommu_slice.views.sdc
cp $(HANDOFF_GRADE_TOP_VIEWS)/iommu_top.sdc $(HANDOFF)/iommu_top_1100.views.sdc
cp $(HANDOFF_GRADE_SLICE)/final/iommu_slice.sdc $(HANDOFF)/iommu_slice_1100.views.sdc
cp $(HANDOFF_A1_TOP)/views/iommu_top.sdc $(HANDOFF)/iommu_top_a1.views.sdc
cp $(HANDOFF_A1_SLICE)/final/iommu_slice.sdc $(HANDOFF)/iommu_slice_a1.views.sdc
cp $(HANDOFF_A1_GRADE_TOP)/views/iommu_top.sdc $(HANDOFF)/iommu_top_1100_a1.views.sdc
cp $(HANDOFF_A1_GRADE_SLICE)/final/iommu_slice.sdc $(HANDOFF)/iommu_slice_1100_a1.views.sdc
@failed=0; \
  $(foreach mode,func shift,$(call resolve_sdc,iommu_top,$(HANDOFF_ROOT)/constraints/iommu_top.$(mode).sdc,\
  $(HANDOFF_TOP)/final/iommu_top.v,$(HANDOFF_TOP)/final/iommu_top.spef,handoff_top_libs,$(HANDOFF)/iommu_top.$(mode))) \
  $(foreach mode,func shift,$(call resolve_sdc,iommu_slice,$(HANDOFF_ROOT)/constraints/iommu_slice.$(mode).sdc,\
  $(HANDOFF_SLICE)/final/iommu_slice.v,$(HANDOFF_SLICE)/final/iommu_slice.spef,handoff_slice_libs,$(HANDOFF)/iommu_slice.$(mode))) \
  $(foreach mode,func shift,$(call resolve_sdc,iommu_top,$(call handoff_grade_sdc,iommu_top,$(mode)),\
  $(HANDOFF_GRADE_TOP_VIEWS)/iommu_top.v,$(HANDOFF_GRADE_TOP)/final/iommu_top.spef,handoff_grade_top_libs,$(HANDOFF)/iommu_top_1100.$(mode))) \
  $(foreach mode,func shift,$(call resolve_sdc,iommu_slice,$(call handoff_grade_sdc,iommu_slice,$(mode)),\
  $(HANDOFF_GRADE_SLICE)/final/iommu_slice.v,$(HANDOFF_GRADE_SLICE)/final/iommu_slice.spef,handoff_grade_slice_libs,$(HANDOFF)/iommu_slice_1100.$(mode))) \
  $(foreach mode,func shift,$(call resolve_sdc,iommu_top,$(HANDOFF_ROOT)/constraints/iommu_top.$(mode).sdc,\
  $(HANDOFF_A1_TOP)/views/iommu_top.v,$(HANDOFF_A1_TOP)/final/iommu_top.spef,handoff_a1_top_libs,$(HANDOFF)/iommu_top_a1.$(mode))) \
  $(foreach mode,func shift,$(call resolve_sdc,iommu_slice,$(HANDOFF_ROOT)/constraints/iommu_slice.$(mode).sdc,\
  $(HANDOFF_A1_SLICE)/final/iommu_slice.v,$(HANDOFF_A1_SLICE)/final/iommu_slice.spef,handoff_slice_libs,$(HANDOFF)/iommu_slice_a1.$(mode))) \
  $(foreach mode,func shift,$(call resolve_sdc,iommu_top,$(call handoff_grade_sdc,iommu_top,$(mode)),\
  $(HANDOFF_A1_GRADE_TOP)/views/iommu_top.v,$(HANDOFF_A1_GRADE_TOP)/final/iommu_top.spef,handoff_a1_grade_top_libs,$(HANDOFF)/iommu_top_1100_a1.$(mode))) \
  $(foreach mode,func shift,$(call resolve_sdc,iommu_slice,$(call handoff_grade_sdc,iommu_slice,$(mode)),\
  $(HANDOFF_A1_GRADE_SLICE)/final/iommu_slice.v,$(HANDOFF_A1_GRADE_SLICE)/final/iommu_slice.spef,handoff_grade_slice_libs,$(HANDOFF)/iommu_slice_1100_a1.$(mode))) \
  exit $$failed
endef

# no sdc of the hand-off reads another file or leaves a port delay to the helper, and the check refuses bad copies
define handoff_sdc_check_steps
@$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/check_handoff_sdc.py $(HANDOFF)
@$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/test_check_handoff_sdc.py --folder $(HANDOFF) --out $(HANDOFF_SDC_WORK)/cases \
  --jobs $(HANDOFF_THREADS)
endef

# both on the built levels alone, without building the hand-off
handoff-sdc:
	$(handoff_sdc_steps)

handoff-sdc-check:
	$(handoff_sdc_check_steps)

define HANDOFF_README
IOMMU range-translation subsystem, hand-off of steppings A0 and A1
Built by make handoff from commit $(shell git -C $(HANDOFF_ROOT) rev-parse --short HEAD)$(if $(shell git -C $(HANDOFF_ROOT) status --porcelain --untracked-files=no), with uncommitted changes).

iommu_top.gds                  the top, with the eight changed slices merged in
iommu_top.lef                  the top's abstract, with the signal layers blocked over the notched outline only
iommu_top_slow.lib             timing model of the top and its eight slices at SS, 0.63 V, 100 C
iommu_top_typical.lib          timing model of the top and its eight slices at TT, 0.70 V, 25 C
iommu_top_fast.lib             timing model of the top and its eight slices at FF, 0.77 V, 0 C
iommu_top.v                    routed netlist of the top, with the slices as instances
iommu_top.spef                 extracted parasitics of the routed top, without the slices' own
iommu_top.func.slow.sdc        functional mode constraints of the top at SS
iommu_top.func.typical.sdc     functional mode constraints of the top at TT
iommu_top.func.fast.sdc        functional mode constraints of the top at FF
iommu_top.shift.slow.sdc       scan shift constraints of the top at SS
iommu_top.shift.typical.sdc    scan shift constraints of the top at TT
iommu_top.shift.fast.sdc       scan shift constraints of the top at FF
iommu_top.views.sdc            the top's functional constraints as its timing models were written from them
iommu_top_budgets.rst          the top's port budgets, generated from the sign-off configuration and the Integration notes
iommu_slice.gds                the changed slice
iommu_slice.lef                the slice's abstract, unchanged by the ECO
iommu_slice_slow.lib           timing model at SS, 0.63 V, 100 C
iommu_slice_typical.lib        timing model at TT, 0.70 V, 25 C
iommu_slice_fast.lib           timing model at FF, 0.77 V, 0 C
iommu_slice.v                  routed netlist
iommu_slice.spef               extracted parasitics of the routed slice
iommu_slice.func.slow.sdc      functional mode constraints at SS
iommu_slice.func.typical.sdc   functional mode constraints at TT
iommu_slice.func.fast.sdc      functional mode constraints at FF
iommu_slice.shift.slow.sdc     scan shift constraints at SS
iommu_slice.shift.typical.sdc  scan shift constraints at TT
iommu_slice.shift.fast.sdc     scan shift constraints at FF
iommu_slice.views.sdc          the functional constraints as the timing models were written from them
iommu_slice_budgets.rst        port budgets, generated from the sign-off configuration and the Design plan
iommu_slice_eco.odb            the ECO's final database
iommu_slice_eco.def            the same layout as DEF
iommu_top_1100.*               the 1,100 MHz grade of the top, the same set of files as iommu_top.*
iommu_top_1100_budgets.rst     the grade's port budgets at the top
iommu_slice_1100.*             the 1,100 MHz grade of the slice, the same set of files as iommu_slice.*
iommu_slice_1100.odb, .def     the grade slice's final database and its DEF
iommu_slice_1100_budgets.rst   the grade slice's port budgets, from the Design plan's section on the grade
iommu_top_a1.*                 stepping A1 of the top, holding eight A1 slices, the same set of files as iommu_top.*
iommu_slice_a1.*               stepping A1 of the slice, the same set of files as iommu_slice.*
iommu_slice_a1.odb, .def       the A1 slice's final database and its DEF
iommu_top_1100_a1.*            stepping A1 of the 1,100 MHz top, the same set of files as iommu_top.*
iommu_slice_1100_a1.*          stepping A1 of the 1,100 MHz slice, the same set of files as iommu_slice.*
iommu_slice_1100_a1.odb, .def  the A1 grade slice's final database and its DEF
MANIFEST                       sha256 of every other file

The 1,100 MHz grade runs clk at 0.909 ns and cfg_clk at clk/2 (550 MHz), and takes the 1,000 MHz macro's
place: outline, notch, pins, pin layers and pin order are the same, and its cells keep the names iommu_top
and iommu_slice, so a library holds one grade or the other. Its shift mode is that of 1,000 MHz.

Stepping A1 changes the slice's handling of prefetch fills while prefetching is off and fixes three faults of A0
in the slice and the walker (Integration notes, sections Stepping A1 and Errata). Each A1 macro is a new layout
of its level, so every mask is made again; it keeps the outline, notch, pins, pin layers and pin order of its A0
macro, and takes the A0 macro's place with the same port budgets.

The kit has one set of extraction rules, so each SPEF serves the slow, typical and fast corners.
The top's abstract is as large as the outline's bounding box, since the kit's technology LEF has no OVERLAP layer.
The notch is left open on every layer, and its outline is given in the Integration notes.
The SRAM fakeram7_128x64 has no layout in the kit and stays an empty cell in both GDS files.
Its timing view is typical only, so every path through it, at the slice and in the models, is an estimate.
Each mode SDC is for one corner. The timer wrote it on the routed level after the clock tree, from the mode
constraints read in a session of that corner alone, as sign-off reads them. The mode constraints count port delays
from the mean clock arrival at the registers, and the written file gives each one as a number against its clock with a
reference pin (-reference_pin) at the clock pin of a named register near that mean, so the integrator's timer must
support that option. A file is meant for its corner only, since the register is chosen at each corner. None of the
files reads another. Timed alone in a fresh session at its corner, each file gives the worst setup and hold slack of the mode
constraints, overall and on port paths, to within 0.5 ps, with the same endpoints constrained.
The views' SDC is written from the functional mode without port drivers.
The ODB opens only in the router that wrote it (tools/README.rst). Other tools read the DEF.
Placement, clocks, power, test and resets are given in the repository's Integration notes.
endef

# readme and manifest, written last so that a folder without a manifest is known to be incomplete
handoff: handoff-files handoff-grade-files handoff-a1-files
	$(handoff_sdc_steps)
	$(handoff_sdc_check_steps)
	$(file >$(HANDOFF)/README,$(HANDOFF_README))
	@cd $(HANDOFF) && find . -maxdepth 1 -type f ! -name MANIFEST -printf '%f\n' | LC_ALL=C sort | xargs sha256sum > MANIFEST
	@cat $(HANDOFF)/MANIFEST

.PHONY: handoff handoff-files handoff-grade-files handoff-a1-files handoff-sdc handoff-sdc-check

# an include leaves the including file's default goal as it was
.DEFAULT_GOAL := $(HANDOFF_GOAL)
