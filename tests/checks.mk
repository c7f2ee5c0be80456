# The project's own simulation checks: four-state reset, latencies, scan shift,
# and the proofs behind the arguments for the top's surviving mutants

include tools/simulation.mk

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR := build/checks
CHECK_SECONDS ?= 1800

# The file lists name the kit's models through FLOW_HOME
export FLOW_HOME

# Kit cell models for netlist runs; the sequential cells and the SRAMs come
# with the RTL's models
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

# $(call cell_twins,OUT,NETLISTS)
cell_twins = PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tests/scan_shift/cell_twins.py --model-list rtl/models.f \
  $(foreach m,$(CELL_MODELS),--model $(m)) --out $(1) $(2)

.PHONY: checks reset-x latency throughput scan-shift scan-shift-cases
checks: reset-x latency throughput scan-shift

# Four-state reset, on the RTL or on the netlists that RESET_X_NETLISTS names:
# no unknown output after a reset (reset_x_tb), then no stream transfer from
# the fall of rst_n to the next start (reset_streams_tb)

RESET_X_NETLISTS ?=
RESET_X_SEED ?= 1
RESET_X_DIR = $(CHECKS_DIR)/reset_x
RESET_X_LISTS = rtl/models.f $(if $(RESET_X_NETLISTS),,rtl/top.f)
RESET_X_FILES = $(if $(RESET_X_NETLISTS),$(CELL_MODELS) $(RESET_X_DIR)/cell_twins.sv $(RESET_X_NETLISTS))

reset-x:
	rm -rf $(RESET_X_DIR)
	mkdir -p $(RESET_X_DIR)
	$(if $(RESET_X_NETLISTS),$(call cell_twins,$(RESET_X_DIR)/cell_twins.sv,$(RESET_X_NETLISTS)))
	timeout $(CHECK_SECONDS) $(call simulate_four_state,$(RESET_X_LISTS),$(RESET_X_FILES) tests/reset_x/reset_x_tb.sv,reset_x_tb,$(RESET_X_SEED)) \
	  > $(RESET_X_DIR)/run.log 2>&1 || { grep -i -m 30 error $(RESET_X_DIR)/run.log; tail -3 $(RESET_X_DIR)/run.log; exit 1; }
	grep -qx 'RESET-X PASS' $(RESET_X_DIR)/run.log || { tail -40 $(RESET_X_DIR)/run.log; exit 1; }
	grep -E '^(checked|RESET-X)' $(RESET_X_DIR)/run.log
	status=0; timeout $(CHECK_SECONDS) $(call simulate_four_state,$(RESET_X_LISTS),$(RESET_X_FILES) tests/reset_x/reset_streams_tb.sv,reset_streams_tb,$(RESET_X_SEED)) \
	  > $(RESET_X_DIR)/streams.log 2>&1 || status=$$?; \
	grep -E '^(ERROR|case|RESET-STREAMS)' $(RESET_X_DIR)/streams.log || tail -20 $(RESET_X_DIR)/streams.log; \
	test $$status = 0 && grep -qx 'RESET-STREAMS PASS' $(RESET_X_DIR)/streams.log

# Feature latency and winner loop, on the RTL

LATENCY_LISTS ?= rtl/models.f rtl/top.f
LATENCY_DIR = $(CHECKS_DIR)/latency

latency:
	rm -rf $(LATENCY_DIR)
	mkdir -p $(LATENCY_DIR)
	timeout $(CHECK_SECONDS) $(call build_two_state,$(LATENCY_LISTS),tests/latency/latency_tb.sv,latency_tb,$(LATENCY_DIR)/build) \
	  > $(LATENCY_DIR)/build.log 2>&1 || { tail -20 $(LATENCY_DIR)/build.log; exit 1; }
	timeout $(CHECK_SECONDS) $(LATENCY_DIR)/build/latency_tb > $(LATENCY_DIR)/run.log 2>&1 || { tail -40 $(LATENCY_DIR)/run.log; exit 1; }
	grep -qx 'LATENCY PASS' $(LATENCY_DIR)/run.log || { tail -40 $(LATENCY_DIR)/run.log; exit 1; }
	grep -E '^(FIGURE|LATENCY)' $(LATENCY_DIR)/run.log

# Throughput at full stream rate, on the RTL at each value of LANES. A build
# takes a copy of rtl/bimini_pkg.sv with LANES set, in place of the package in
# rtl/top.f's list. Every run goes to its end; the target fails unless each
# log has the pass line.

THROUGHPUT_DIR = $(CHECKS_DIR)/throughput
THROUGHPUT_LANES ?= 4 2

# $(call throughput_run,LANES)
throughput_run = d=$(THROUGHPUT_DIR)/lanes_$(1); mkdir -p $$d \
  && { sed -E "s/^( *localparam int LANES = )[0-9]+;/\1$(1);/" rtl/bimini_pkg.sv > $$d/bimini_pkg.sv \
       && test "$$(grep -c '^ *localparam int LANES = ' $$d/bimini_pkg.sv)" = 1 \
       && grep -qx "  localparam int LANES = $(1);" $$d/bimini_pkg.sv \
       && sed "s|^rtl/bimini_pkg\.sv\$$|$$d/bimini_pkg.sv|" rtl/top.f > $$d/top.f \
       && grep -qx "$$d/bimini_pkg.sv" $$d/top.f && ! grep -q '^rtl/bimini_pkg\.sv$$' $$d/top.f \
       || { echo "throughput: no copy of rtl/bimini_pkg.sv and rtl/top.f at LANES $(1)"; false; }; } \
  && { timeout $(CHECK_SECONDS) $(call build_two_state,rtl/models.f $$d/top.f,tests/throughput/throughput_tb.sv,throughput_tb,$$d/build) \
       > $$d/build.log 2>&1 || { tail -20 $$d/build.log; false; }; } \
  && { timeout $(CHECK_SECONDS) $$d/build/throughput_tb > $$d/run.log 2>&1 || { tail -40 $$d/run.log; false; }; } \
  && grep -E '^(CASE|MISSES|ERROR|THROUGHPUT)' $$d/run.log && grep -qx 'THROUGHPUT PASS' $$d/run.log

throughput:
	rm -rf $(THROUGHPUT_DIR)
	mkdir -p $(THROUGHPUT_DIR)
	@failed=; for lanes in $(THROUGHPUT_LANES); do \
	  echo "throughput at LANES $$lanes, log in $(THROUGHPUT_DIR)/lanes_$$lanes"; \
	  ( $(call throughput_run,$$lanes) ) || failed="$$failed $$lanes"; \
	done; \
	if [ -n "$$failed" ]; then echo "throughput: fails at LANES$$failed"; exit 1; fi

# Scan shift through the chains of stitched netlists. A run traces the chains,
# then shifts a pattern through each; it stops at the first step that fails.
# $(call scan_shift_run,NAME,TOP,NETLISTS,CLOCKS,HELD_HIGH)
scan_shift_run = d=$(CHECKS_DIR)/scan_shift/$(1); rm -rf $$d && mkdir -p $$d \
  && $(PYTHON) tests/scan_shift/trace_chains.py --top $(2) $(foreach c,$(4),--clock $(c)) \
       $(foreach h,$(5),--hold-high $(h)) --out $$d $(3) > $$d/trace.log 2>&1 \
  && $(call cell_twins,$$d/cell_twins.sv,$(3)) \
  && timeout $(CHECK_SECONDS) $(call simulate_four_state,rtl/models.f,$(CELL_MODELS) $$d/cell_twins.sv $(3) \
       $$d/scan_chains_pkg.sv $$d/scan_dut.sv tests/scan_shift/scan_shift_tb.sv,scan_shift_tb,1) > $$d/run.log 2>&1 \
  && grep -q '^SCAN-SHIFT PASS' $$d/run.log

# $(call scan_shift_check,NAME,TOP,NETLISTS,CLOCKS,HELD_HIGH)
scan_shift_check = $(call scan_shift_run,$(1),$(2),$(3),$(4),$(5)) \
  && { echo "$(1):"; cat $$d/trace.log; grep '^SCAN-SHIFT' $$d/run.log; } \
  || { echo "scan-shift: $(1) failed"; cat $$d/trace.log; tail -30 $$d/run.log 2> /dev/null; exit 1; }

SCAN_CASES = tests/cases/scan_shift
SCAN_SLICE_NETLIST ?= build/bimini_slice/final.v
SCAN_TOP_NETLIST ?= build/bimini_top/final.v

# The hand-made netlists at both levels, then two bad inputs that must fail:
# a cut chain at the trace and a flop without scan enable in the shift
scan-shift-cases:
	@$(call scan_shift_check,scan_block,scan_block,$(SCAN_CASES)/scan_block.v,clk,rst_n)
	@$(call scan_shift_check,scan_top,scan_top,$(SCAN_CASES)/scan_block.v $(SCAN_CASES)/scan_top.v,clk reg_clk,rst_n reg_rst_n)
	@if ( $(call scan_shift_run,scan_block_cut,scan_block,$(SCAN_CASES)/scan_block_cut.v,clk,rst_n) ); then \
	  echo "scan-shift: the cut chain passed"; exit 1; fi
	grep 'stops at' $(CHECKS_DIR)/scan_shift/scan_block_cut/trace.log
	@if ( $(call scan_shift_run,scan_block_no_enable,scan_block,$(SCAN_CASES)/scan_block_no_enable.v,clk,rst_n) ); then \
	  echo "scan-shift: the flop without scan enable passed"; exit 1; fi
	grep '^SCAN-SHIFT FAIL' $(CHECKS_DIR)/scan_shift/scan_block_no_enable/run.log

scan-shift: scan-shift-cases
	test -f $(SCAN_SLICE_NETLIST) || { echo "scan-shift: no stitched slice netlist $(SCAN_SLICE_NETLIST)"; exit 1; }
	@$(call scan_shift_check,bimini_slice,bimini_slice,$(SCAN_SLICE_NETLIST),clk,rst_n)
	test -f $(SCAN_TOP_NETLIST) || { echo "scan-shift: no stitched top netlist $(SCAN_TOP_NETLIST)"; exit 1; }
	@$(call scan_shift_check,bimini_top,bimini_top,$(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST),clk reg_clk,rst_n reg_rst_n)

# Proofs on the slice RTL behind the arguments for three surviving mutants of
# the top. Each proof must pass and every property must be reached; the same
# property one cycle later, at an odd distance from the load, must fail.

SBY ?= sby
MUTANT_DIR = $(CHECKS_DIR)/mutants
MUTANT_TASKS = winner_row left_slot beat_entry reach

.PHONY: mutant-proofs $(addprefix mutant-,$(MUTANT_TASKS)) mutant-odd_distance
mutant-proofs: $(addprefix mutant-,$(MUTANT_TASKS)) mutant-odd_distance

$(addprefix mutant-,$(MUTANT_TASKS)): mutant-%:
	mkdir -p $(MUTANT_DIR)
	rm -rf $(MUTANT_DIR)/$*
	cd tests/mutants && timeout $(CHECK_SECONDS) $(SBY) -d $(abspath $(MUTANT_DIR))/$* slice.sby $* \
	  > $(abspath $(MUTANT_DIR))/$*.log 2>&1 \
	  || { tail -20 $(abspath $(MUTANT_DIR))/$*.log; exit 1; }
	grep -q 'DONE (PASS, rc=0)' $(MUTANT_DIR)/$*.log || { tail -20 $(MUTANT_DIR)/$*.log; exit 1; }
	grep -E 'successful proof|reached cover|DONE' $(MUTANT_DIR)/$*.log

mutant-odd_distance:
	mkdir -p $(MUTANT_DIR)
	rm -rf $(MUTANT_DIR)/odd_distance
	@if ( cd tests/mutants && timeout $(CHECK_SECONDS) $(SBY) -d $(abspath $(MUTANT_DIR))/odd_distance slice.sby \
	  odd_distance > $(abspath $(MUTANT_DIR))/odd_distance.log 2>&1 ); then \
	  echo "mutant proofs: the property at an odd distance passed"; exit 1; fi
	grep -q 'DONE (FAIL, rc=2)' $(MUTANT_DIR)/odd_distance.log || { tail -20 $(MUTANT_DIR)/odd_distance.log; exit 1; }
	grep -E 'failed assertion' $(MUTANT_DIR)/odd_distance.log

# The power breakdown on a hand-made sign-off folder of a level tiny, then the
# same folder without the activity line of the SRAM's clk pin, which must fail
POWER_CASES = tests/power/power_breakdown
POWER_DIR = $(CHECKS_DIR)/power_breakdown

# $(call power_breakdown_run,NAME)
power_breakdown_run = $(PYTHON) flow/power_breakdown.py --level tiny --signoff $(POWER_CASES)/$(1) \
  --limits $(POWER_CASES)/tiny.limits.toml --out $(POWER_DIR)/$(1).rst --tsv $(POWER_DIR)/$(1).tsv \
  > $(POWER_DIR)/$(1).log 2>&1

.PHONY: power-breakdown-cases
power-breakdown-cases:
	rm -rf $(POWER_DIR)
	mkdir -p $(POWER_DIR)
	@$(call power_breakdown_run,good) || { echo "power-breakdown: the good case failed"; cat $(POWER_DIR)/good.log; exit 1; }
	grep -E '^SRAM clock pins +1 +2\.00 ' $(POWER_DIR)/good.rst || { echo "power-breakdown: no 2.00 mW of SRAM clock pins"; cat $(POWER_DIR)/good.rst; exit 1; }
	grep -E '^u_gate\.u_cell +0\.250 +1 +0\.12 +0$$' $(POWER_DIR)/good.rst || { echo "power-breakdown: the clock gate row is wrong"; cat $(POWER_DIR)/good.rst; exit 1; }
	cat $(POWER_DIR)/good.log
	@if ( $(call power_breakdown_run,no_clk_activity) ); then \
	  echo "power-breakdown: the case without clk activity passed"; exit 1; fi
	grep 'no activity line for u_ram.u_macro.clk' $(POWER_DIR)/no_clk_activity.log
