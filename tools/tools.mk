# synthesis
SYNTH := gatesyn
SYNTH_THREADS ?= 4
SYNTH_SCRIPT := $(ROOT)/tools/synth.tcl
SYNTH_RUN = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) --run-record $(1)/run.json $(SYNTH_SCRIPT)

# place and route
PNR := laypnr
PNR_HOOKS := $(ROOT)/tools/pnr_hooks.tcl
PNR_RUN = PNR_HOOKS=$(PNR_HOOKS) $(PNR) -no_splash -exit $(1) > $(2) 2>&1 || (tail -30 $(2); false)

# the same, ending with the checks that the script names by 'hook checks', and failing when one fails
PNR_CHECKED_RUN = PNR_HOOKS=$(PNR_HOOKS) $(PNR) --run-record $(basename $(2)).run.json -no_splash -exit $(1) > $(2) 2>&1 || (tail -30 $(2); false)

# simulation
SIM := poppy
SIM_RUN = $(SIM) sim $(1)

# equivalence
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config $(1)
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 270
EQUIV_SCRIPT := $(ROOT)/tools/equiv.tcl
EQUIV_JOB = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) tclsh $(EQUIV_SCRIPT) $(1)

# versions for the tools' readme
tool-versions:
	@$(SYNTH) --version
	@$(PNR) --version
	@$(SIM) --version
	@$(EQUIV) --version
.PHONY: tool-versions
