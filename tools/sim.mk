# the project's own short simulations
# $(1) file list, $(2) top, $(3) seed, $(4) defines, $(5) log
SIM_THREADS ?= 3
SIM_CHECK = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3) \
  $(addprefix +define+,$(4)) > $(5) 2>&1 || (tail -20 $(5); false)

# netlists run on the kit's cell models with their timing left out
SIM_GATE_CHECK = $(SIM) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3) \
  $(addprefix +define+,$(4)) > $(5) 2>&1 || (tail -20 $(5); false)

# one run of a bench, $(4) its plusargs, passing only where the simulator exits 0
SIM_BENCH = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3) $(4) > $(5) 2>&1
