# ECO 1 (release 1.1): the patched copy of the frozen sources, its synthesis,
# the functional ECO on the routed 1.0 top and the checks of the ECO top

ECO_DIR := build/eco1
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
# Frozen files that the patches touch or that the patched copy needs
ECO_FROZEN := design.json $(TOP_RTL) $(SRAM_MODELS) rtl/top.f tb/bimini_tb.sv tb/bimini_scene_pkg.sv
ECO_DESIGN := eco/bimini_top_eco1.json
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(call synth_rtl,$(TOP_RTL)))

# Patched copy: the frozen files, then each patch in order
.PHONY: eco-source eco-patch-check
eco-source: $(ECO_SOURCE)/applied

$(ECO_DIR)/source.sha256: FORCE
	$(call stamp,$(ECO_FROZEN) $(ECO_PATCHES),patch -p1 $(ECO_PATCHES),patch --version | head -1)

$(ECO_SOURCE)/applied: $(ECO_DIR)/source.sha256
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@tar cf - $(ECO_FROZEN) | tar xf - -C $(ECO_SOURCE)
	@for p in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s -F0 < $$p || exit 1; done
	@touch $@

# The patches apply to the frozen files without fuzz or offset
eco-patch-check:
	@rm -rf $(ECO_DIR)/patch_check && mkdir -p $(ECO_DIR)/patch_check
	@tar cf - $(ECO_FROZEN) | tar xf - -C $(ECO_DIR)/patch_check
	@for p in $(ECO_PATCHES); do \
	  patch -d $(ECO_DIR)/patch_check -p1 --dry-run -F0 < $$p > $(ECO_DIR)/patch_check/$$(basename $$p).log || \
	    { cat $(ECO_DIR)/patch_check/$$(basename $$p).log; echo "ECO: $$p does not apply"; exit 1; }; \
	  ! grep -q 'offset\|fuzz' $(ECO_DIR)/patch_check/$$(basename $$p).log || \
	    { cat $(ECO_DIR)/patch_check/$$(basename $$p).log; echo "ECO: $$p applies only with an offset"; exit 1; }; \
	  patch -d $(ECO_DIR)/patch_check -p1 -s -F0 --no-backup-if-mismatch < $$p; \
	done
	@echo "ECO: $(words $(ECO_PATCHES)) patches apply to the frozen files"

# Testbench, coverage and mutants of the patched copy, at the top's bars
.PHONY: bench-eco
bench-eco: $(ECO_SOURCE)/applied
	$(SIGNOFF) run signoff/bimini_top_eco1.toml --only $(BENCH_CHECKS) -j $(TOOL_THREADS) --out build/signoff/bench-bimini_top_eco1

# The check fails on a patch whose context the frozen files don't hold
.PHONY: eco-patch-check-bad-input
eco-patch-check-bad-input:
	@rm -rf $(ECO_DIR)/patch_bad && mkdir -p $(ECO_DIR)/patch_bad
	@awk '/^ / && !done { $$0 = " changed context"; done = 1 } { print }' eco/rtl.patch > $(ECO_DIR)/patch_bad/rtl.patch
	@if $(MAKE) --no-print-directory eco-patch-check ECO_PATCHES=$(ECO_DIR)/patch_bad/rtl.patch > $(ECO_DIR)/patch_bad/check.log 2>&1; then \
	  echo "eco-patch-check: a patch with changed context passed"; exit 1; fi
	@grep -m 1 'ECO: .* does not apply' $(ECO_DIR)/patch_bad/check.log
	@echo "eco-patch-check-bad-input: the check failed as it must"

# Synthesis of the patched top, as the 1.0 top's
ECO_SYNTH := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/bimini_top.v
ECO_SYNTH_COMMAND = $(call synthesize,bimini_top,$(ECO_SYNTH),constraints/bimini_top.func.sdc,$(ECO_RTL),bimini_slice,rst_n reg_rst_n)

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH)/inputs.sha256: FORCE | $(ECO_SOURCE)/applied
	$(call stamp,$(ECO_RTL) constraints/bimini_top.func.sdc tools/synthesis.tcl,$(ECO_SYNTH_COMMAND),$(SYNTHESIS_VERSION))

$(ECO_NETLIST): $(ECO_SYNTH)/inputs.sha256 $(ECO_SOURCE)/applied
	@echo "synthesis of the ECO top, log in $(ECO_SYNTH)/synth.log"
	@rm -rf $(ECO_SYNTH)/stages
	@$(ECO_SYNTH_COMMAND) 2> $(ECO_SYNTH)/synth.log || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }

# Layout of the ECO on the routed 1.0 top
ECO_LAYOUT = $(MAKE) --no-print-directory -f eco/layout.mk ECO_DIR=$(ECO_DIR) ECO_NETLIST=$(ECO_NETLIST)

.PHONY: eco-layout
eco-layout: $(ECO_NETLIST) layout-top
	$(ECO_LAYOUT) eco-layout

# Release 1.1 hands off the ECO top with the unchanged slice. The hand-off
# reads each level's sign-off run under its level's name, so the ECO's
# folders stand in for the 1.0 top's.
ECO_SIGNOFF := build/signoff/bimini_top_eco1
ECO_LEVELS := $(ECO_DIR)/signoff_levels
ECO_FLAT := $(ECO_DIR)/flat
HANDOFF_VARIABLES = HANDOFF_TOP_DIR=$(ECO_DIR) HANDOFF_SIGNOFF_DIR=$(ECO_LEVELS) FLAT_DIR=$(ECO_FLAT)
HANDOFF_MAKE = $(MAKE) --no-print-directory -f flow/handoff.mk $(HANDOFF_VARIABLES)
HANDOFF_SLICE_FILES = build/handoff/bimini_slice.lef build/handoff/bimini_slice.gds \
  $(foreach corner,SS TT FF,build/handoff/bimini_slice_$(corner).lib)

.PHONY: handoff handoff-views handoff-bad-inputs handoff-slice eco-levels
handoff handoff-views handoff-bad-inputs: eco-levels
	$(HANDOFF_MAKE) $@

eco-levels:
	@mkdir -p $(ECO_LEVELS)
	@ln -sfn ../../signoff/bimini_slice $(ECO_LEVELS)/bimini_slice
	@ln -sfn ../../signoff/bimini_top_eco1 $(ECO_LEVELS)/bimini_top

# The slice's views that ship, which the ECO top's sign-off reads
handoff-slice: eco-levels signoff-slice
	$(HANDOFF_MAKE) $(HANDOFF_SLICE_FILES)

# Sign-off of the ECO top, after the slice's, whose views it reads
.PHONY: signoff-eco eco-bumps
signoff-eco: eco-layout signoff-slice handoff-slice eco-bumps
	$(SIGNOFF) run signoff/bimini_top_eco1.toml --record -j $(TOOL_THREADS)

# The ECO leaves the grid alone, so the committed feed points still match it
eco-bumps: eco-layout
	$(PYTHON) flow/bump_sources.py $(ECO_DIR)/final.def $(ECO_DIR)/bumps.toml
	cmp $(ECO_DIR)/bumps.toml signoff/bimini_top.bumps.toml

# The project's own checks on the ECO top: four-state reset and latencies on
# the patched RTL, scan shift through every chain of its netlist, floorplan and
# scan settings, the memory markers, flat timing and the budget table
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_TOP_LIST := $(ECO_DIR)/top.f
ECO_RUN_NAME ?= $(RUN_NAME)

$(ECO_TOP_LIST): $(ECO_SOURCE)/applied
	sed 's|^rtl/|$(ECO_SOURCE)/rtl/|' $(ECO_SOURCE)/rtl/top.f > $@

.PHONY: eco-checks eco-reset-x eco-reset-x-netlist eco-latency eco-scan-shift eco-floorplan-check eco-memory-markers eco-flat-timing \
  eco-budget-table
eco-checks: eco-reset-x eco-reset-x-netlist eco-latency eco-scan-shift eco-floorplan-check eco-memory-markers eco-flat-timing \
  eco-budget-table eco-irq-path frozen-abstract-routed

eco-reset-x: $(ECO_TOP_LIST)
	$(MAKE) --no-print-directory -f tests/checks.mk reset-x CHECKS_DIR=$(ECO_CHECKS_DIR) RESET_X_LISTS='rtl/models.f $(ECO_TOP_LIST)'

# and on the routed netlists of the slice and the ECO top
eco-reset-x-netlist: eco-layout
	$(MAKE) --no-print-directory -f tests/checks.mk reset-x CHECKS_DIR=$(ECO_CHECKS_DIR)/netlist \
	  RESET_X_NETLISTS='build/bimini_slice/final.v $(ECO_DIR)/final.v'

eco-latency: $(ECO_TOP_LIST)
	$(MAKE) --no-print-directory -f tests/checks.mk latency CHECKS_DIR=$(ECO_CHECKS_DIR) LATENCY_LISTS='rtl/models.f $(ECO_TOP_LIST)'

eco-scan-shift: eco-layout
	$(MAKE) --no-print-directory -f tests/checks.mk scan-shift CHECKS_DIR=$(ECO_CHECKS_DIR) SCAN_TOP_NETLIST=$(ECO_DIR)/final.v

eco-floorplan-check: eco-layout
	$(ECO_LAYOUT) eco-floorplan-check

eco-memory-markers: signoff-eco
	$(PYTHON) flow/check_memory_markers.py --violations $(ECO_SIGNOFF)/drc/violations.txt --rule M4.W.3 \
	  --top-def $(ECO_DIR)/final.def --slice-def build/bimini_slice/final.def --slice-size 126.72 190.08 \
	  $(foreach m,fakeram_256x64 fakeram7_64x256 fakeram7_128x64,--lef $(KIT_LEF)/$(m).lef)

eco-flat-timing: signoff-eco
	$(MAKE) --no-print-directory -f flow/flat.mk -k flat-timing FLAT_SOURCE=signoff FLAT_DIR=$(ECO_FLAT) \
	  FLAT_SIGNOFF_TOP=$(ECO_SIGNOFF)

eco-budget-table: | eco-flat-timing
	$(MAKE) --no-print-directory -f flow/flat.mk budget-table FLAT_SOURCE=signoff FLAT_DIR=$(ECO_FLAT) \
	  FLAT_SIGNOFF_TOP=$(ECO_SIGNOFF) RUN_NAME='$(ECO_RUN_NAME)'

# Slack of the irq output at SS and FF, on the 1.0 top and on the ECO top, each
# from its sign-off netlist and extraction with the slice's shipped views
PORT_PATH_DIR := $(ECO_DIR)/port_path
# $(call port_path,SIGNOFF_DIR,CORNER,OUT)
port_path = PORT_LIBERTY='$(call flat_cell_liberty,$(2)) build/handoff/bimini_slice_$(2).lib' \
  PORT_NETLIST=$(1)/layout/final.v PORT_SPEF=$(1)/parasitics/$(2).spef PORT_SDC=constraints/bimini_top.func.sdc \
  PORT_NAME=irq PORT_OUT=$(3) $(STA) -no_init -no_splash -exit eco/port_path.tcl > $(3:.txt=.log) 2>&1 \
  || { tail -5 $(3:.txt=.log); exit 1; }

.PHONY: eco-irq-path
eco-irq-path: signoff-eco signoff-top
	@mkdir -p $(PORT_PATH_DIR)
	@$(foreach corner,SS FF,$(call port_path,build/signoff/bimini_top,$(corner),$(PORT_PATH_DIR)/release_1.0_$(corner).txt) && \
	  $(call port_path,$(ECO_SIGNOFF),$(corner),$(PORT_PATH_DIR)/eco1_$(corner).txt) &&) true
	@for f in $(PORT_PATH_DIR)/*.txt; do echo "$$(basename $$f .txt): $$(tr '\n' ' ' < $$f)"; done
