# Bench sweep: every bench run at every clk period of tests/cases/bench_periods.txt

SWEEP_DIR := build/bench_sweep
SWEEP_PERIODS := tests/cases/bench_periods.txt
SWEEP_JOBS ?= 6
SWEEP_TIMEOUT ?= 300
SWEEP_BUILD_JOBS ?= 4
SWEEP_BAD_PATCH := tests/cases/bench_sweep/irq_present_values.patch
SWEEP_BAD_PERIODS := tests/cases/bench_sweep/bad_input_periods.txt
SWEEP_SOURCES := $(wildcard rtl/*.sv rtl/*/*.sv rtl/*.f tb/*.sv)

# rtl/models.f names the kit's cell models through FLOW_HOME
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# The bench as tb/README.rst builds it, unoptimized: the model then builds in
# about a minute, and the sweep's runs, side by side, take less time than the
# optimizer would.
# $(call sweep_build,SOURCE_ROOT,OBJ_DIR)
sweep_build = cd $(1) && verilator --binary --timing --build-jobs $(SWEEP_BUILD_JOBS) -Wno-fatal \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  -Mdir $(abspath $(2)) --top bimini_tb -f rtl/top.f -f rtl/models.f tb/bimini_scene_pkg.sv tb/bimini_tb.sv \
  -o simv > $(abspath $(2)).log 2>&1 || { tail -20 $(abspath $(2)).log; exit 1; }

# $(call sweep_run,SIMV,SELECT,LOG_DIR)
sweep_run = bash tests/bench_sweep/sweep.sh $(1) $(SWEEP_PERIODS) $(2) design.json $(3) $(SWEEP_JOBS) $(SWEEP_TIMEOUT)

.PHONY: bench-sweep bench-sweep-ci bench-sweep-bad-input

$(SWEEP_DIR)/rtl/obj/simv: $(SWEEP_SOURCES)
	@rm -rf $(SWEEP_DIR)/rtl
	@mkdir -p $(SWEEP_DIR)/rtl
	@echo "bench sweep: building the bench, log in $(SWEEP_DIR)/rtl/obj.log"
	@$(call sweep_build,.,$(SWEEP_DIR)/rtl/obj)

bench-sweep: $(SWEEP_DIR)/rtl/obj/simv
	@$(call sweep_run,$<,all,$(SWEEP_DIR)/rtl/full)

bench-sweep-ci: $(SWEEP_DIR)/rtl/obj/simv
	@$(call sweep_run,$<,ci,$(SWEEP_DIR)/rtl/ci)

# The RTL with a deliberate fault (the patch's first line says which), built
# and swept at a few periods: the target passes only if the sweep fails.
bench-sweep-bad-input: $(SWEEP_BAD_PATCH) $(SWEEP_SOURCES)
	@rm -rf $(SWEEP_DIR)/bad
	@mkdir -p $(SWEEP_DIR)/bad/src
	@tar cf - rtl tb | tar xf - -C $(SWEEP_DIR)/bad/src
	@patch -d $(SWEEP_DIR)/bad/src -p1 -s --no-backup-if-mismatch < $(SWEEP_BAD_PATCH)
	@head -n 1 $(SWEEP_BAD_PATCH)
	@echo "bench sweep: building the faulty copy, log in $(SWEEP_DIR)/bad/obj.log"
	@$(call sweep_build,$(SWEEP_DIR)/bad/src,$(SWEEP_DIR)/bad/obj)
	@if bash tests/bench_sweep/sweep.sh $(SWEEP_DIR)/bad/obj/simv $(SWEEP_BAD_PERIODS) all design.json \
	    $(SWEEP_DIR)/bad/sweep $(SWEEP_JOBS) $(SWEEP_TIMEOUT) > $(SWEEP_DIR)/bad/sweep.log 2>&1; then \
	  cat $(SWEEP_DIR)/bad/sweep.log; echo "bench-sweep-bad-input: the sweep passed on a faulty design"; exit 1; fi
	@grep -m 5 '^FAIL ' $(SWEEP_DIR)/bad/sweep.log || { cat $(SWEEP_DIR)/bad/sweep.log; exit 1; }
	@grep -q '^BENCH SWEEP FAIL' $(SWEEP_DIR)/bad/sweep.log || { cat $(SWEEP_DIR)/bad/sweep.log; exit 1; }
	@echo "bench-sweep-bad-input: the sweep failed on the faulty design, as it must"
