# Simulator command lines of the project's own checks

POPPY ?= poppy
VERILATOR ?= verilator
SIM_THREADS ?= 2

# Four-state, compiled and run at once; exits non-zero on $error or a failed
# assertion. Specify blocks are off, so the kit's cell models run untimed.
# $(call simulate_four_state,FILE_LISTS,FILES,TOP,SEED)
simulate_four_state = $(POPPY) sim $(foreach f,$(1),-f $(f)) $(2) --top $(3) --seed $(4) \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify

# Two-state, built into BUILD_DIR as an executable named TOP. The kit's models
# have specify blocks and lack a time unit, which is only warned about.
# $(call build_two_state,FILE_LISTS,FILES,TOP,BUILD_DIR)
build_two_state = $(VERILATOR) --binary --timing -j $(SIM_THREADS) -Wno-fatal --top-module $(3) \
  $(foreach f,$(1),-f $(f)) $(2) --Mdir $(4) -o $(3)
