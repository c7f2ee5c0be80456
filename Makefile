# Bimini-SDE: synthesis, checks and sign-off of the slice and the top

include tools/tools.mk
include tests/checks.mk
include tests/bench_sweep.mk
include tests/power/power_checks.mk

# Flat timing reads the netlists and parasitics of each level's sign-off run
FLAT_SOURCE := signoff
include flow/flat.mk
include flow/frozen_abstract.mk
include flow/handoff.mk

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

SIGNOFF ?= signoff
PYTHON ?= python3

# Sources, as each level's design description lists them
json_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TOP_RTL := $(call json_files,design.json)
SLICE_RTL := $(call json_files,designs/bimini_slice.json)
SRAM_MODELS := $(wildcard rtl/models/*.sv)

# Synthesis reads the RTL; the SRAM models stand in for library cells
synth_rtl = $(filter-out rtl/models/%,$(1))

shell_quote = '$(subst ','\'',$(1))'

# A stage's stamp is rewritten only when the content of its inputs, its command
# or the tool's version changes, and the stage's results depend on the stamp.
# The stamp's own rule runs at every call.
# $(call stamp,INPUT_FILES,COMMAND_TEXT,VERSION_COMMAND)
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(call shell_quote,$(2)); $(3); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Real folder behind the build link, for the equivalence checker
BUILD_REAL = $(shell mkdir -p build && cd build && pwd -P)

.PHONY: all
all: synth

# Lint

.PHONY: lint lint-slice lint-top
lint: lint-slice lint-top

lint-slice:
	$(call lint,bimini_slice,$(call synth_rtl,$(SLICE_RTL)),tools/kit_cells.sv $(SRAM_MODELS))

lint-top:
	$(call lint,bimini_top,$(call synth_rtl,$(TOP_RTL)),tools/kit_cells.sv $(SRAM_MODELS))

# Test cases written by the model

.PHONY: cases-check
cases-check:
	$(PYTHON) tests/gen_cases.py --check

# Testbench on the RTL at both levels, side by side, with its coverage and
# mutants. A run empties its folder, so each level has its own.

BENCH_CHECKS = lock,design,bench,coverage,mutants,faults

.PHONY: bench bench-slice bench-top
bench:
	$(MAKE) --no-print-directory -j2 bench-slice bench-top

bench-slice:
	$(SIGNOFF) run signoff/bimini_slice.toml --only $(BENCH_CHECKS) -j $(TOOL_THREADS) --out build/signoff/bench-bimini_slice

bench-top:
	$(SIGNOFF) run signoff/bimini_top.toml --only $(BENCH_CHECKS) -j $(TOOL_THREADS) --out build/signoff/bench-bimini_top

# Synthesis. The top holds the slices as hardened blocks. Its synthesis reads
# no view of the slice, so that its netlist does not depend on the slice's
# layout; every slice input and output is registered at the slice's edge.

# Core clock period (ps). At the main line's 833, synthesis and layout read
# the committed constraints and build in build/. Any other period is a trial
# of a speed grade, built in a folder of its own from copies of the functional
# constraints (below); sign-off and the other checks stay at 833.
MAIN_PERIOD_PS := 833
CLOCK_PERIOD_PS ?= $(MAIN_PERIOD_PS)
ifeq ($(CLOCK_PERIOD_PS),$(MAIN_PERIOD_PS))
LEVELS_DIR := build
CONSTRAINTS_DIR := constraints
else
LEVELS_DIR := build/period_$(CLOCK_PERIOD_PS)
CONSTRAINTS_DIR := $(LEVELS_DIR)/constraints
TRIAL_GOALS = synth synth-slice synth-top cells place-slice place-top layout-slice layout-top $(CONSTRAINTS_DIR)/%.func.sdc
ifneq ($(filter-out $(TRIAL_GOALS),$(MAKECMDGOALS)),)
$(error at CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) only $(TRIAL_GOALS) run)
endif
endif

SLICE_SYNTH := $(LEVELS_DIR)/bimini_slice/synth
TOP_SYNTH := $(LEVELS_DIR)/bimini_top/synth
SLICE_NETLIST := $(SLICE_SYNTH)/bimini_slice.v
TOP_NETLIST := $(TOP_SYNTH)/bimini_top.v

SLICE_SYNTH_INPUTS = $(call synth_rtl,$(SLICE_RTL)) $(CONSTRAINTS_DIR)/bimini_slice.func.sdc tools/synthesis.tcl
SLICE_SYNTH_COMMAND = $(call synthesize,bimini_slice,$(SLICE_SYNTH),$(CONSTRAINTS_DIR)/bimini_slice.func.sdc,$(call synth_rtl,$(SLICE_RTL)),,rst_n)
TOP_SYNTH_INPUTS = $(call synth_rtl,$(TOP_RTL)) $(CONSTRAINTS_DIR)/bimini_top.func.sdc tools/synthesis.tcl
TOP_SYNTH_COMMAND = $(call synthesize,bimini_top,$(TOP_SYNTH),$(CONSTRAINTS_DIR)/bimini_top.func.sdc,$(call synth_rtl,$(TOP_RTL)),bimini_slice,rst_n reg_rst_n)

# Trial constraints: the core clock's period and the set_max_delay bounds of
# one core period (the crossings and the reset release) at the trial's
# period. Uncertainties, reg_clk and the port budgets stay as committed, and
# a main-line period left anywhere else fails the copy. The top's layout reads both.
ifneq ($(CLOCK_PERIOD_PS),$(MAIN_PERIOD_PS))
$(CONSTRAINTS_DIR)/%.func.sdc: constraints/%.func.sdc Makefile
	@[[ '$(CLOCK_PERIOD_PS)' =~ ^[1-9][0-9]*$$ ]] || { echo "CLOCK_PERIOD_PS: '$(CLOCK_PERIOD_PS)' is not a period in ps"; exit 1; }
	@mkdir -p $(@D)
	@{ echo "# Trial copy of $<, core period $(CLOCK_PERIOD_PS) ps, written by make"; \
	  sed -e 's/^create_clock -name clk -period $(MAIN_PERIOD_PS) /create_clock -name clk -period $(CLOCK_PERIOD_PS) /' \
	    -e 's/^set_max_delay $(MAIN_PERIOD_PS) /set_max_delay $(CLOCK_PERIOD_PS) /' $<; } > $@.new
	@if grep -nw $(MAIN_PERIOD_PS) $@.new; then echo "$@: $(MAIN_PERIOD_PS) left in place"; rm $@.new; exit 1; fi
	@mv $@.new $@
	@echo "$@: $$(diff $< $@ | grep -c '^<') lines set to $(CLOCK_PERIOD_PS) ps"

$(SLICE_SYNTH)/inputs.sha256 $(TOP_SYNTH)/inputs.sha256: \
  $(CONSTRAINTS_DIR)/bimini_slice.func.sdc $(CONSTRAINTS_DIR)/bimini_top.func.sdc
endif

.PHONY: synth synth-slice synth-top cells
synth: synth-slice synth-top cells

synth-slice: $(SLICE_NETLIST)

synth-top: $(TOP_NETLIST)

$(SLICE_SYNTH)/inputs.sha256: FORCE
	$(call stamp,$(SLICE_SYNTH_INPUTS),$(SLICE_SYNTH_COMMAND),$(SYNTHESIS_VERSION))

$(TOP_SYNTH)/inputs.sha256: FORCE
	$(call stamp,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH_COMMAND),$(SYNTHESIS_VERSION))

$(SLICE_NETLIST): $(SLICE_SYNTH)/inputs.sha256
	@echo "synthesis of bimini_slice, log in $(SLICE_SYNTH)/synth.log"
	@rm -rf $(SLICE_SYNTH)/stages
	@$(SLICE_SYNTH_COMMAND) 2> $(SLICE_SYNTH)/synth.log || { tail -20 $(SLICE_SYNTH)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(SLICE_SYNTH)/synth.log || true

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.sha256
	@echo "synthesis of bimini_top, log in $(TOP_SYNTH)/synth.log"
	@rm -rf $(TOP_SYNTH)/stages
	@$(TOP_SYNTH_COMMAND) 2> $(TOP_SYNTH)/synth.log || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(TOP_SYNTH)/synth.log || true

# Cells at synthesis: the slice, the spine (the top without its slices), the
# unique logic and all that is placed
cells: $(SLICE_NETLIST) $(TOP_NETLIST)
	@slice=$$(awk '$$1 == "cells" {print $$2}' $(SLICE_SYNTH)/figures.txt); \
	spine=$$(awk '$$1 == "cells" {print $$2}' $(TOP_SYNTH)/figures.txt); \
	printf '%-8s %8s\n' level cells slice $$slice spine $$spine unique $$((slice + spine)) placed $$((4 * slice + spine)); \
	printf 'SLVT: slice %s%%, spine %s%%\n' $$(awk '$$1 == "slvt_pct" {print $$2}' $(SLICE_SYNTH)/figures.txt) $$(awk '$$1 == "slvt_pct" {print $$2}' $(TOP_SYNTH)/figures.txt)

# Equivalence of a slice netlist with the RTL. The scan ports that layout
# rewires are taken off both sides, and scan_en is held low.
# EQUIVALENCE_NETLIST is the synthesized netlist unless a later one is named.

EQUIVALENCE_NETLIST ?= $(SLICE_NETLIST)
EQUIVALENCE_DIR = $(BUILD_REAL)/bimini_slice/equivalence
EQUIVALENCE_STAMP_INPUTS = $(call synth_rtl,$(SLICE_RTL)) $(EQUIVALENCE_NETLIST) $(SLICE_NETLIST) $(EQUIVALENCE_INPUTS)

.PHONY: equivalence
equivalence: build/bimini_slice/equivalence/pass

build/bimini_slice/equivalence.sha256: FORCE
	$(call stamp,$(EQUIVALENCE_STAMP_INPUTS),$(EQUIVALENCE_NETLIST) $(call reference,bimini_slice,in/reference.v,,scan_out),$(EQUIVALENCE_VERSION))

build/bimini_slice/equivalence/pass: build/bimini_slice/equivalence.sha256 $(SLICE_NETLIST)
	@echo "equivalence of $(EQUIVALENCE_NETLIST) with the RTL, in $(EQUIVALENCE_DIR)"
	@rm -rf $(EQUIVALENCE_DIR)
	@mkdir -p $(EQUIVALENCE_DIR)/in
	@$(call reference,bimini_slice,$(EQUIVALENCE_DIR)/in/reference.v,$(call synth_rtl,$(SLICE_RTL)),scan_out) \
	  2> $(EQUIVALENCE_DIR)/reference.log || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	@$(call drop_ports,scan_out) < $(EQUIVALENCE_NETLIST) > $(EQUIVALENCE_DIR)/in/netlist.v
	@cp -r $(SLICE_SYNTH)/stages $(EQUIVALENCE_DIR)/in/stages
	@$(call equivalence_job,$(EQUIVALENCE_DIR)/job.yaml)
	@cd $(EQUIVALENCE_DIR) && $(call equivalence,job.yaml) > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep Verdict $(EQUIVALENCE_DIR)/run.log
	@touch $@

# Placement and layout are the physical flow's, under flow/. It takes each
# level's folder, synthesized netlist and functional constraints from here.

export SLICE_DIR := $(LEVELS_DIR)/bimini_slice
export SLICE_NETLIST
export SLICE_SDC := $(CONSTRAINTS_DIR)/bimini_slice.func.sdc
export TOP_DIR := $(LEVELS_DIR)/bimini_top
export TOP_NETLIST
export TOP_SDC := $(CONSTRAINTS_DIR)/bimini_top.func.sdc
FLOW_MAKE = $(MAKE) -f flow/Makefile

.PHONY: place-slice place-top layout-slice layout-top floorplan-check floorplan-check-routed
place-slice: $(SLICE_NETLIST)
	$(FLOW_MAKE) place-slice

place-top: $(TOP_NETLIST)
	$(FLOW_MAKE) place-top

layout-slice: $(SLICE_NETLIST)
	$(FLOW_MAKE) layout-slice

layout-top: $(TOP_NETLIST) layout-slice
	$(FLOW_MAKE) layout-top

floorplan-check:
	$(FLOW_MAKE) floorplan-check

# Hold and repair buffers of the laid out levels (flow/hold_buffers.tcl)
.PHONY: hold-buffers
hold-buffers: layout-top
	$(FLOW_MAKE) hold-buffers

floorplan-check-routed: layout-top
	$(FLOW_MAKE) floorplan-check-routed

# Early sign-off of each level's constraints, on its placed DEF where the
# physical flow has written one, else on its synthesized netlist

SLICE_PLACED_DEF ?= build/bimini_slice/place.def
TOP_PLACED_DEF ?= build/bimini_top/place.def
early_input = $(if $(wildcard $(1)),$(1),$(2))

.PHONY: early early-slice early-top
early: early-slice early-top

early-slice: $(SLICE_NETLIST)
	$(SIGNOFF) run signoff/bimini_slice.toml --early $(call early_input,$(SLICE_PLACED_DEF),$(SLICE_NETLIST)) -j $(TOOL_THREADS)

early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/bimini_top.toml --early $(call early_input,$(TOP_PLACED_DEF),$(TOP_NETLIST)) -j $(TOOL_THREADS)

# Continuous integration: every step runs, and the last line counts them

SLICE_PLACED_NETLIST ?= build/bimini_slice/place.v
CI_STEPS = bench bench-sweep-ci bench-sweep-bad-input cases-check synth-slice place-slice equivalence-placed frozen-abstract-placed synth-top early \
  floorplan-check memory-gates-placed power-checks power-breakdown-cases throughput reset-x

.PHONY: ci equivalence-placed frozen-abstract-placed
equivalence-placed:
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(SLICE_PLACED_NETLIST)

# The placed slice's abstract has the routed one's outline and pins
frozen-abstract-placed:
	$(MAKE) --no-print-directory frozen-abstract frozen-abstract-case FROZEN_LEF=build/bimini_slice/place_abstract.lef

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off of every level from the committed files: the slice first, since the
# top's check of its levels reads the slice's run and its sign-off reads the
# slice's shipped views; then the project's own checks

.PHONY: signoff signoff-slice signoff-top
signoff: signoff-slice signoff-top checks floorplan-check-routed memory-markers memory-gates power-checks flat-timing budget-table \
  frozen-abstract-routed bench-sweep hold-buffers

# The scan shift runs on the routed netlists of both levels
scan-shift: layout-top

# The routed slice's abstract keeps the frozen outline and pins
.PHONY: frozen-abstract-routed
frozen-abstract-routed: layout-slice
	$(MAKE) --no-print-directory frozen-abstract frozen-abstract-case

# The top's M4.W.3 markers must all lie on the SRAMs' supply bars inside the
# slices (see signoff/pending); a marker off the bars must fail the check.
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
memory_markers = $(PYTHON) flow/check_memory_markers.py --violations $(1) --rule M4.W.3 \
  --top-def build/bimini_top/final.def --slice-def build/bimini_slice/final.def --slice-size 126.72 190.08 \
  $(foreach m,fakeram_256x64 fakeram7_64x256 fakeram7_128x64,--lef $(KIT_LEF)/$(m).lef)

.PHONY: memory-markers
memory-markers: signoff-top
	$(call memory_markers,build/signoff/bimini_top/drc/violations.txt)
	@if $(call memory_markers,tests/cases/drc_markers/off_bar.txt); then \
	  echo "memory markers: a marker off the bars passed"; exit 1; fi

# Each memory's clock runs through its own gate, enabled by its access and
# opened by scan_en (plan, Power recovery); three hand-made netlists show the
# check at work, two of which must fail
memory_gates = $(PYTHON) flow/check_memory_gates.py --netlist $(1)

.PHONY: memory-gates memory-gates-placed memory-gates-cases
memory-gates: layout-slice memory-gates-cases
	$(call memory_gates,build/bimini_slice/final.v)

memory-gates-placed: memory-gates-cases
	$(call memory_gates,$(SLICE_PLACED_NETLIST))

memory-gates-cases:
	$(call memory_gates,tests/power/memory_gates/good.v)
	@for bad in bypass other_enable; do \
	  if $(call memory_gates,tests/power/memory_gates/$$bad.v) > /dev/null; then \
	    echo "memory gates: the bad input $$bad passed"; exit 1; fi; \
	  echo "memory gates: the bad input $$bad fails, as it must"; done

# Flat timing follows the top's sign-off run, and the budget table is written
# even where a flat run fails
$(addprefix flat-run-,$(FLAT_RUNS)): signoff-top
budget-table: | $(addprefix flat-run-,$(FLAT_RUNS))

signoff-slice: layout-slice
	$(SIGNOFF) run signoff/bimini_slice.toml --record -j $(TOOL_THREADS)

# The bump feed points follow the top's grid; the committed file must match it
.PHONY: bumps
bumps: layout-top
	$(PYTHON) flow/bump_sources.py build/bimini_top/final.def build/bimini_top/bumps.toml
	cmp build/bimini_top/bumps.toml signoff/bimini_top.bumps.toml

# The slice's views that ship, written from its sign-off extraction, which
# the top's sign-off reads
HANDOFF_SLICE_FILES = $(slice_out).lef $(slice_out).gds $(foreach corner,SS TT FF,$(slice_out)_$(corner).lib)

.PHONY: handoff-slice
handoff-slice: signoff-slice
	$(MAKE) --no-print-directory $(HANDOFF_SLICE_FILES)

signoff-top: layout-top signoff-slice handoff-slice bumps
	$(SIGNOFF) run signoff/bimini_top.toml --record -j $(TOOL_THREADS)

.PHONY: clean
clean:
	rm -rf build/bimini_slice/synth build/bimini_top/synth build/bimini_slice/equivalence* build/signoff
