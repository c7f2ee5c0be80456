# Flat timing of the top with the slice netlist in every instance, and the slice port budget table

STA ?= sta
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

FLAT_DIR := build/flat
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# One session a mode and corner, each on this many threads; make -j runs them
# side by side.
FLAT_THREADS ?= 1

# Liberty of a corner: the cells of the three Vts that layout uses, then the
# SRAMs' only (typical) view
FLAT_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_cell_liberty = $(foreach vt,R L SL, \
  $(FLAT_NLDM)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(FLAT_NLDM)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
FLAT_MEMORY_LIBERTY = $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram7_128x64,$(FLAT_NLDM)/$(macro).lib)

# Netlists and parasitics of both levels: the layout flow's own, or those of
# a sign-off run of each level, whose netlists leave out the filler cells.
# Any of the four files can be named instead.
FLAT_SOURCE ?= layout
FLAT_SIGNOFF_SLICE ?= build/signoff/bimini_slice
FLAT_SIGNOFF_TOP ?= build/signoff/bimini_top
ifeq ($(FLAT_SOURCE),layout)
FLAT_SLICE_NETLIST ?= build/bimini_slice/final.v
FLAT_TOP_NETLIST ?= build/bimini_top/final.v
flat_slice_spef = build/bimini_slice/final.spef
flat_top_spef = build/bimini_top/final.spef
else ifeq ($(FLAT_SOURCE),signoff)
FLAT_SLICE_NETLIST ?= $(FLAT_SIGNOFF_SLICE)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF_TOP)/layout/final.v
flat_slice_spef = $(FLAT_SIGNOFF_SLICE)/parasitics/$(1).spef
flat_top_spef = $(FLAT_SIGNOFF_TOP)/parasitics/$(1).spef
else
$(error FLAT_SOURCE is layout or signoff)
endif

flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
flat_top_spef_of = $(or $(FLAT_TOP_SPEF),$(call flat_top_spef,$(1)))
flat_slice_spef_of = $(or $(FLAT_SLICE_SPEF),$(call flat_slice_spef,$(1)))

FLAT_INSTANCES := u_slice_0 u_slice_1 u_slice_2 u_slice_3

# One session: $(call flat_session,MODE,CORNER,OUT,SLICE_SPEF). It leaves
# OUT.log and its exit status in OUT.status.
define flat_session
status=0; \
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/bimini_top.$(1).sdc FLAT_TOP=bimini_top FLAT_SLICE=bimini_slice \
FLAT_INSTANCES='$(FLAT_INSTANCES)' \
FLAT_CELL_LIBERTY='$(call flat_cell_liberty,$(2))' FLAT_MEMORY_LIBERTY='$(FLAT_MEMORY_LIBERTY)' \
FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
FLAT_TOP_SPEF=$(call flat_top_spef_of,$(2)) FLAT_SLICE_SPEF=$(4) \
FLAT_OUT=$(3) FLAT_THREADS=$(FLAT_THREADS) \
  $(STA) -no_init -no_splash -exit flow/flat_timing.tcl > $(3).log 2>&1 || status=$$?; \
echo $$status > $(3).status
endef

.PHONY: flat-timing flat-timing-bad-input budget-table budget-table-bad-input $(addprefix flat-run-,$(FLAT_RUNS))

# Every session runs to its end and leaves its exit status; the target then
# fails unless each one left a summary that passes.
flat-timing: $(addprefix flat-run-,$(FLAT_RUNS))
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  summary=$(FLAT_DIR)/$$run/summary.txt; \
	  if [ "$$(cat $(FLAT_DIR)/$$run.status 2>/dev/null)" != 0 ] || ! grep -qx 'verdict PASS' $$summary 2>/dev/null; then \
	    failed=$$((failed + 1)); \
	  fi; \
	  if [ -f $$summary ]; then \
	    awk -v run=$$run '$$1 == "setup_worst_ps" {setup = $$2} $$1 == "hold_worst_ps" {hold = $$2} \
	      $$1 == "run_time_s" {time = $$2} $$1 == "fault" {$$1 = ""; faults = faults ";" $$0} $$1 == "verdict" {verdict = $$2} \
	      END {printf "%-9s setup %8s ps  hold %8s ps  %5s s  %s%s\n", run, setup, hold, time, verdict, faults}' $$summary; \
	  else \
	    printf '%-9s did not finish (exit %s): %s\n' $$run "$$(cat $(FLAT_DIR)/$$run.status 2>/dev/null)" \
	      "$$(grep -m 1 -E '^Error' $(FLAT_DIR)/$$run.log || tail -n 1 $(FLAT_DIR)/$$run.log)"; \
	  fi; \
	done; \
	if cmp -s $(call flat_top_spef_of,SS) $(call flat_top_spef_of,FF) && \
	   cmp -s $(call flat_slice_spef_of,SS) $(call flat_slice_spef_of,FF); then \
	  echo "parasitics: SS and FF read the same extraction of each level ($(call flat_top_spef_of,FF), $(call flat_slice_spef_of,FF))"; \
	fi; \
	test $$failed -eq 0

$(addprefix flat-run-,$(FLAT_RUNS)): flat-run-%:
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing, $(call flat_mode,$*) mode at $(call flat_corner,$*), log in $(FLAT_DIR)/$*.log"
	@$(call flat_session,$(call flat_mode,$*),$(call flat_corner,$*),$(FLAT_DIR)/$*,$(call flat_slice_spef_of,$(call flat_corner,$*)))

# The script's own check, seen to fail: the slice's parasitics cut after
# half of their nets must stop the session with the reason.
FLAT_BAD_DIR := $(FLAT_DIR)/bad_input
flat-timing-bad-input:
	@rm -rf $(FLAT_BAD_DIR)
	@mkdir -p $(FLAT_BAD_DIR)
	@nets=$$(grep -c '^\*D_NET' $(call flat_slice_spef_of,SS)); \
	awk -v keep=$$((nets / 2)) '/^\*D_NET/ && ++seen > keep {exit} {print}' $(call flat_slice_spef_of,SS) > $(FLAT_BAD_DIR)/slice_cut.spef
	@echo "flat timing on $(FLAT_BAD_DIR)/slice_cut.spef, log in $(FLAT_BAD_DIR)/func_SS.log"
	@$(call flat_session,func,SS,$(FLAT_BAD_DIR)/func_SS,$(FLAT_BAD_DIR)/slice_cut.spef)
	@grep -m 1 "flat timing can't run" $(FLAT_BAD_DIR)/func_SS.log
	@test "$$(cat $(FLAT_BAD_DIR)/func_SS.status)" != 0
	@grep -q "loaded nets without parasitics" $(FLAT_BAD_DIR)/func_SS.log
	@echo "flat-timing-bad-input: the session stopped as it must"

# The table reads the sessions' results as they stand: run flat-timing first.
# RUN_NAME names the run in the one-page summary.
RUN_NAME ?=
budget-table:
	$(PYTHON) flow/budget_table.py --config signoff/bimini_slice.toml --flat $(FLAT_DIR) \
	  --runs '$(FLAT_RUNS)' --out $(FLAT_DIR)/budget_table.rst \
	  --summary $(FLAT_DIR)/budget_summary.rst --run-name '$(RUN_NAME)'

# The sign of the slice outputs' promised minimum, seen to fail: a copy of
# the slice's constraints with the minimum made positive (the output may then
# change before the clock) must fail the budget table on the runs as they stand.
FLAT_SIGN_DIR := $(FLAT_DIR)/bad_sign
budget-table-bad-input:
	@rm -rf $(FLAT_SIGN_DIR)
	@mkdir -p $(FLAT_SIGN_DIR)
	@sed -E 's/^(set_output_delay .* -min )-([0-9]+) /\1\2 /' constraints/bimini_slice.func.sdc > $(FLAT_SIGN_DIR)/bimini_slice.func.sdc
	@test "$$(diff constraints/bimini_slice.func.sdc $(FLAT_SIGN_DIR)/bimini_slice.func.sdc | grep -c '^>')" -gt 0
	@sed 's|constraints/bimini_slice.func.sdc|$(FLAT_SIGN_DIR)/bimini_slice.func.sdc|' signoff/bimini_slice.toml > $(FLAT_SIGN_DIR)/bimini_slice.toml
	@if $(PYTHON) flow/budget_table.py --config $(FLAT_SIGN_DIR)/bimini_slice.toml --flat $(FLAT_DIR) \
	  --runs '$(FLAT_RUNS)' --out $(FLAT_SIGN_DIR)/budget_table.rst > $(FLAT_SIGN_DIR)/budget_table.log 2>&1; then \
	  echo "budget-table-bad-input: a positive output minimum passed the budget table"; exit 1; fi
	@grep -E '^negative: .*hold margin' $(FLAT_SIGN_DIR)/budget_table.log | head -5
	@echo "budget-table-bad-input: the table failed as it must"
