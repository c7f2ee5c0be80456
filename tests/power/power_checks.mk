# Power checks of the SRAM clock gates and bank reads: the sign-off bench with
# the bound checkers, every run of the top's bench file list

include tools/simulation.mk

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
CHECK_SECONDS ?= 1800
POWER_CHECK_DIR ?= build/checks/power
export FLOW_HOME

# Bench runs and period, as sign-off gives them
POWER_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))')
POWER_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# A run goes on after the RTL's own assertions fail, so that the checkers
# here show on their own what they catch

# Twelve SRAMs and one read aligner in each of the four slices
POWER_LINES = 52

.PHONY: power-checks
power-checks:
	test -n "$(POWER_RUNS)" -a -n "$(POWER_PERIOD)" || { echo "power-checks: no bench runs in design.json"; exit 1; }
	rm -rf $(POWER_CHECK_DIR)
	mkdir -p $(POWER_CHECK_DIR)
	timeout $(CHECK_SECONDS) $(call build_two_state,rtl/models.f rtl/top.f,tb/bimini_scene_pkg.sv tb/bimini_tb.sv \
	  tests/power/bimini_power_checks.sv,bimini_tb,$(POWER_CHECK_DIR)/build) \
	  > $(POWER_CHECK_DIR)/build.log 2>&1 || { tail -20 $(POWER_CHECK_DIR)/build.log; exit 1; }
	@status=0; for run in $(POWER_RUNS); do \
	  log=$(POWER_CHECK_DIR)/run.$$run.log; \
	  timeout $(CHECK_SECONDS) $(POWER_CHECK_DIR)/build/bimini_tb $$(echo $$run | tr ',' ' ') +period_ns=$(POWER_PERIOD) +verilator+error+limit+100 \
	    > $$log 2>&1 || status=1; \
	  grep -q '%Error\|^BENCH FAIL' $$log && status=1; \
	  grep -q '^BENCH PASS' $$log || status=1; \
	  test "$$(grep -c '^POWER-CHECK .* \(edges\|reads\) ' $$log)" -eq $(POWER_LINES) || { echo "power-checks: $$run printed no full count"; status=1; }; \
	  grep -m 3 '%Error\|POWER-CHECK .* without\|POWER-CHECK .* enables\|POWER-CHECK .* enabled' $$log | sed "s|^|$$run: |" || true; \
	  echo "$$run: $$(grep -c '^POWER-CHECK' $$log) counts, $$(grep -E '^BENCH (PASS|FAIL)' $$log || echo 'no pass line')"; \
	done; \
	if [ $$status -ne 0 ]; then echo "POWER-CHECK FAIL"; exit 1; fi; echo "POWER-CHECK PASS"
