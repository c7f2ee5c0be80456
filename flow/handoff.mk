# Views of both levels for SoC integration, from their final databases, and a check of each view.
# Included by the Makefile after flow/flat.mk, whose Liberty lists and flat
# runs it reads; on its own (make -f flow/handoff.mk) it includes that file
# itself.

ifndef flat_cell_liberty
include flow/flat.mk
endif

# The makefile that make was given, for the checks' own calls
HANDOFF_MAKEFILE := $(firstword $(MAKEFILE_LIST))

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
# The GDS is read back with KLayout's Python module
PYTHON_EXE ?= python3

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/checks
HANDOFF_THREADS ?= 4
HANDOFF_SLICE_DIR ?= build/bimini_slice
HANDOFF_TOP_DIR ?= build/bimini_top
HANDOFF_SIGNOFF_DIR ?= build/signoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_SUPPLIES = VDD VSS
HANDOFF_CASES = tests/cases/handoff
# The constraints by mode, as the layouts of both levels read them
HANDOFF_CONSTRAINTS ?= constraints

# The top timed with the slice's views may differ from flat timing by as much
# as the margins that each level's layout keeps for that gap (ps): the top's
# on its worst paths, the slice's on the paths through its pins
HANDOFF_TIMING_TOLERANCE ?= 20
HANDOFF_PIN_TOLERANCE ?= 10

slice_out = $(HANDOFF_DIR)/bimini_slice
top_out = $(HANDOFF_DIR)/bimini_top
slice_database = $(HANDOFF_WORK)/bimini_slice_database.txt
top_database = $(HANDOFF_WORK)/bimini_top_database.txt
HANDOFF_CHECK = $(PYTHON) flow/handoff_check.py

# $(call handoff_run,LEVEL,SCRIPT,LOG_STEM[,VARIABLES]): one session of the
# router with the level's settings, as flow/Makefile runs its stages
define handoff_run
	@mkdir -p $(HANDOFF_WORK)
	@echo "$(2) on $(1), log in $(3).log"
	@$(MAKE) --no-print-directory -f flow/Makefile stage LEVEL=$(1) SCRIPT=$(2) LOG=$(3).log \
	  SLICE_DIR=$(HANDOFF_SLICE_DIR) TOP_DIR=$(HANDOFF_TOP_DIR) NUM_CORES=$(HANDOFF_THREADS) \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) $(4) > /dev/null \
	  || { tail -n 20 $(3).log; exit 1; }
endef

# $(call handoff_copy,SOURCE)
define handoff_copy
	@mkdir -p $(@D)
	cp $(1) $@
endef

HANDOFF_SLICE_VIEWS = $(slice_out).gds $(slice_out).lef $(foreach corner,$(HANDOFF_CORNERS),$(slice_out)_$(corner).lib) \
  $(slice_out).v $(slice_out).spef $(foreach mode,$(HANDOFF_MODES),$(slice_out).$(mode).sdc) $(slice_out)_pins.txt \
  $(slice_out)_budgets.rst $(slice_out)_budget_summary.rst \
  $(foreach supply,$(HANDOFF_SUPPLIES),$(slice_out)_ir_$(supply).rpt $(slice_out)_ir_$(supply).csv)
HANDOFF_TOP_VIEWS = $(top_out).gds $(top_out).lef $(foreach corner,$(HANDOFF_CORNERS),$(top_out)_$(corner).lib) \
  $(top_out).v $(top_out).spef $(foreach mode,$(HANDOFF_MODES),$(top_out).$(mode).sdc) $(top_out)_ports.txt \
  $(foreach supply,$(HANDOFF_SUPPLIES),$(top_out)_ir_$(supply).rpt $(top_out)_ir_$(supply).csv)
HANDOFF_CHECKS = lef order liberty timing gds netlist sources

.PHONY: handoff handoff-views handoff-bad-inputs $(addprefix handoff-check-,$(HANDOFF_CHECKS))

# Views first, then every check, each of which prints one line when it passes
handoff: handoff-views
	@failed=0; \
	for check in $(HANDOFF_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-check-$$check 2>&1 | tee $(HANDOFF_WORK)/$$check.txt || failed=$$((failed + 1)); \
	done; \
	$(HANDOFF_CHECK) notes --dir $(HANDOFF_DIR) --results $(addprefix $(HANDOFF_WORK)/,$(addsuffix .txt,$(HANDOFF_CHECKS))) \
	  --out $(HANDOFF_DIR)/README.rst; \
	test $$failed -eq 0

handoff-views: $(HANDOFF_SLICE_VIEWS) $(HANDOFF_TOP_VIEWS)

# Each session takes HANDOFF_THREADS threads, so the views are made one at a
# time even under make -j
.NOTPARALLEL: handoff-views

# Slice: the views of its own flow, copied

$(slice_out).gds: $(HANDOFF_SLICE_DIR)/final.gds
	$(call handoff_copy,$<)
$(slice_out).lef: $(HANDOFF_SLICE_DIR)/views/bimini_slice.lef
	$(call handoff_copy,$<)
$(slice_out).v: $(HANDOFF_SLICE_DIR)/final.v
	$(call handoff_copy,$<)
$(slice_out).spef: $(HANDOFF_SIGNOFF_DIR)/bimini_slice/parasitics/SS.spef
	$(call handoff_copy,$<)
$(slice_out).%.sdc: $(HANDOFF_CONSTRAINTS)/bimini_slice.%.sdc
	$(call handoff_copy,$<)
$(slice_out)_ir_%.rpt: $(HANDOFF_SIGNOFF_DIR)/bimini_slice/ir/%.log
	$(call handoff_copy,$<)
$(slice_out)_ir_%.csv: $(HANDOFF_SIGNOFF_DIR)/bimini_slice/ir/%.voltage.csv
	$(call handoff_copy,$<)

# The port budget table that flow/flat.mk writes from its runs
$(slice_out)_budgets.rst: $(FLAT_DIR)/budget_table.rst
	$(call handoff_copy,$<)
$(slice_out)_budget_summary.rst: $(FLAT_DIR)/budget_summary.rst
	$(call handoff_copy,$<)

# Facts of each database for the checks, and the pin or port order by query
$(slice_database): $(HANDOFF_SLICE_DIR)/final.odb flow/handoff_database.tcl flow/pin_order.tcl
	$(call handoff_run,bimini_slice,flow/handoff_database.tcl,$(HANDOFF_WORK)/bimini_slice_database,HANDOFF_ORDER=pins)
$(top_database): $(HANDOFF_TOP_DIR)/final.odb flow/handoff_database.tcl
	$(call handoff_run,bimini_top,flow/handoff_database.tcl,$(HANDOFF_WORK)/bimini_top_database,HANDOFF_ORDER=ports)
$(slice_out)_pins.txt: $(slice_database)
	test -s $@
$(top_out)_ports.txt: $(top_database)
	test -s $@

# Timing views, one corner a session, from the final databases and the
# sign-off extraction, which flat timing reads as well: the slice's with its
# SRAMs, the top's with the slices as their views of that corner and, at the
# slow corner, its abstract
$(slice_out)_%.lib: $(HANDOFF_SLICE_DIR)/final.odb $(HANDOFF_SIGNOFF_DIR)/bimini_slice/parasitics/%.spef \
  $(slice_out).func.sdc flow/handoff_views.tcl
	$(call handoff_run,bimini_slice,flow/handoff_views.tcl,$(HANDOFF_WORK)/bimini_slice_views_$*,VIEW_CORNER=$* \
	  SLICE_SDC=$(slice_out).func.sdc VIEW_PARASITICS=$(HANDOFF_SIGNOFF_DIR)/bimini_slice/parasitics/$*.spef \
	  VIEW_ABSTRACT=0 HANDOFF_LIBERTY='$(call flat_cell_liberty,$*) $(FLAT_MEMORY_LIBERTY)')
$(top_out)_%.lib: $(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_SIGNOFF_DIR)/bimini_top/parasitics/%.spef \
  $(top_out).func.sdc flow/handoff_views.tcl $(slice_out)_%.lib
	$(call handoff_run,bimini_top,flow/handoff_views.tcl,$(HANDOFF_WORK)/bimini_top_views_$*,VIEW_CORNER=$* \
	  TOP_SDC=$(top_out).func.sdc VIEW_PARASITICS=$(HANDOFF_SIGNOFF_DIR)/bimini_top/parasitics/$*.spef \
	  VIEW_ABSTRACT=1 HANDOFF_LIBERTY='$(call flat_cell_liberty,$*) $(slice_out)_$*.lib')
$(top_out).lef: $(top_out)_SS.lib
	test -s $@

# The layout flow's GDS of the top holds the slice's own GDS in each instance
$(top_out).gds: $(HANDOFF_TOP_DIR)/final.gds
	$(call handoff_copy,$<)
$(top_out).v: $(HANDOFF_TOP_DIR)/final.v
	$(call handoff_copy,$<)
$(top_out).spef: $(HANDOFF_SIGNOFF_DIR)/bimini_top/parasitics/SS.spef
	$(call handoff_copy,$<)
$(top_out).%.sdc: $(HANDOFF_CONSTRAINTS)/bimini_top.%.sdc
	$(call handoff_copy,$<)
$(top_out)_ir_%.rpt: $(HANDOFF_SIGNOFF_DIR)/bimini_top/ir/%.log
	$(call handoff_copy,$<)
$(top_out)_ir_%.csv: $(HANDOFF_SIGNOFF_DIR)/bimini_top/ir/%.voltage.csv
	$(call handoff_copy,$<)

# Checks. Each reads the views as they stand in HANDOFF_DIR; the bad inputs
# below run the same commands on other files.

# $(call handoff_lef,LEF,DATABASE)
handoff_lef = $(HANDOFF_CHECK) lef --lef $(1) --database $(2)
handoff-check-lef: $(slice_out).lef $(top_out).lef $(slice_database) $(top_database)
	@$(call handoff_lef,$(slice_out).lef,$(slice_database))
	@$(call handoff_lef,$(top_out).lef,$(top_database))

# $(call handoff_order,ORDER,DATABASE,STYLE)
handoff_order = $(HANDOFF_CHECK) order --order $(1) --database $(2) --style $(3)
handoff-check-order: $(slice_out)_pins.txt $(top_out)_ports.txt
	@$(call handoff_order,$(slice_out)_pins.txt,$(slice_database),pins)
	@$(call handoff_order,$(top_out)_ports.txt,$(top_database),ports)

# Every Liberty view read back into the timer in one session, then each
# level's pins and arcs against its ports
# $(call handoff_liberty_read,LIBERTY_FILES,FOLDER): facts and log into FOLDER
handoff_liberty_read = HANDOFF_WORK=$(2) HANDOFF_LIBERTY_FILES='$(1)' \
  $(STA) -no_init -no_splash -exit flow/handoff_liberty.tcl > $(2)/liberty.log 2>&1 || { tail -n 5 $(2)/liberty.log; exit 1; }
# $(call handoff_liberty,DATABASE,FACTS)
handoff_liberty = $(HANDOFF_CHECK) liberty --database $(1) --facts $(2)
handoff-check-liberty: $(foreach corner,$(HANDOFF_CORNERS),$(slice_out)_$(corner).lib $(top_out)_$(corner).lib) \
  $(slice_database) $(top_database)
	@rm -f $(HANDOFF_WORK)/*.facts
	@$(call handoff_liberty_read,$(filter %.lib,$^),$(HANDOFF_WORK))
	@$(call handoff_liberty,$(slice_database),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/bimini_slice_$(corner).facts))
	@$(call handoff_liberty,$(top_database),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/bimini_top_$(corner).facts))

# The top's handed-off netlist, parasitics and functional constraints, timed
# with the slice's views at SS and FF against flat timing of the same layouts
# $(call handoff_timing,CORNER,SLICE_LIBERTY,OUT)
handoff_timing = HANDOFF_CORNER=$(1) HANDOFF_TOP=bimini_top HANDOFF_SLICE=bimini_slice HANDOFF_OUT=$(3) \
  HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_CELL_LIBERTY='$(call flat_cell_liberty,$(1))' \
  HANDOFF_SLICE_LIBERTY=$(2) HANDOFF_NETLIST=$(top_out).v HANDOFF_SPEF=$(top_out).spef HANDOFF_SDC=$(top_out).func.sdc \
  $(STA) -no_init -no_splash -exit flow/handoff_timing.tcl > $(3:.txt=.log) 2>&1 || { tail -n 5 $(3:.txt=.log); exit 1; }
# A flat run must have read these views, or a sign-off export of the same
# layout, and nothing it read may have changed since
handoff_levels = --level top $(top_out).v $(top_out).spef $(HANDOFF_TOP_DIR)/final.def \
  --level slice $(slice_out).v $(slice_out).spef $(HANDOFF_SLICE_DIR)/final.def
# $(call handoff_timing_compare,SS_SUMMARY,FF_SUMMARY)
handoff_timing_compare = $(HANDOFF_CHECK) timing --slow $(1) --fast $(2) \
  --flat-slow $(FLAT_DIR)/func_SS --flat-fast $(FLAT_DIR)/func_FF $(handoff_levels) \
  --tolerance $(HANDOFF_TIMING_TOLERANCE) --pin-tolerance $(HANDOFF_PIN_TOLERANCE)
handoff-check-timing: $(slice_out)_SS.lib $(slice_out)_FF.lib $(top_out).v $(top_out).spef $(top_out).func.sdc
	@mkdir -p $(HANDOFF_WORK)
	@$(call handoff_timing,SS,$(slice_out)_SS.lib,$(HANDOFF_WORK)/timing_SS.txt)
	@$(call handoff_timing,FF,$(slice_out)_FF.lib,$(HANDOFF_WORK)/timing_FF.txt)
	@$(call handoff_timing_compare,$(HANDOFF_WORK)/timing_SS.txt,$(HANDOFF_WORK)/timing_FF.txt)

# Every placed instance of each GDS against its database; the top's holds the
# slice's layout in each slice instance. The kit's SRAMs have no layout.
# $(call handoff_gds,GDS,DATABASE[,BLOCK_DATABASE])
handoff_gds = $(PYTHON_EXE) flow/handoff_gds.py --gds $(1) --database $(2) $(if $(3),--block $(3)) \
  --allow-empty 'fakeram.*'
handoff-check-gds: $(slice_out).gds $(top_out).gds $(slice_database) $(top_database)
	@$(call handoff_gds,$(slice_out).gds,$(slice_database))
	@$(call handoff_gds,$(top_out).gds,$(top_database),$(slice_database))

# $(call handoff_netlist,NETLIST,DATABASE)
handoff_netlist = $(HANDOFF_CHECK) netlist --netlist $(1) --database $(2)
handoff-check-netlist: $(slice_out).v $(top_out).v $(slice_database) $(top_database)
	@$(call handoff_netlist,$(slice_out).v,$(slice_database))
	@$(call handoff_netlist,$(top_out).v,$(top_database))

# Copies equal to their sources, each SPEF to the sign-off extraction at every
# corner (one for all), the functional constraints those that each layout's
# last stage read, the sign-off and flat runs made on these layouts,
# and the IR reports with their figures
HANDOFF_COPIES = $(foreach level,slice top,$(foreach mode,$(HANDOFF_MODES), \
  $($(level)_out).$(mode).sdc $(HANDOFF_CONSTRAINTS)/bimini_$(level).$(mode).sdc)) \
  $(slice_out)_budgets.rst $(FLAT_DIR)/budget_table.rst \
  $(slice_out)_budget_summary.rst $(FLAT_DIR)/budget_summary.rst \
  $(slice_out).gds $(HANDOFF_SLICE_DIR)/final.gds $(top_out).gds $(HANDOFF_TOP_DIR)/final.gds \
  $(slice_out).lef $(HANDOFF_SLICE_DIR)/views/bimini_slice.lef \
  $(slice_out).v $(HANDOFF_SLICE_DIR)/final.v $(top_out).v $(HANDOFF_TOP_DIR)/final.v \
  $(foreach level,slice top,$(foreach corner,$(HANDOFF_CORNERS), \
    $($(level)_out).spef $(HANDOFF_SIGNOFF_DIR)/bimini_$(level)/parasitics/$(corner).spef)) \
  $(foreach level,slice top,$(foreach supply,$(HANDOFF_SUPPLIES), \
    $($(level)_out)_ir_$(supply).rpt $(HANDOFF_SIGNOFF_DIR)/bimini_$(level)/ir/$(supply).log \
    $($(level)_out)_ir_$(supply).csv $(HANDOFF_SIGNOFF_DIR)/bimini_$(level)/ir/$(supply).voltage.csv))
HANDOFF_SIGNOFF_LAYOUTS = $(HANDOFF_SIGNOFF_DIR)/bimini_slice/layout/final.def $(HANDOFF_SLICE_DIR)/final.def \
  $(HANDOFF_SIGNOFF_DIR)/bimini_top/layout/final.def $(HANDOFF_TOP_DIR)/final.def
handoff-check-sources: $(HANDOFF_SLICE_VIEWS) $(HANDOFF_TOP_VIEWS)
	@$(HANDOFF_CHECK) sources --copy $(HANDOFF_COPIES) --layout $(HANDOFF_SIGNOFF_LAYOUTS) \
	  --recorded $(HANDOFF_SLICE_DIR)/final.sha256 constraints/bimini_slice.func.sdc $(slice_out).func.sdc \
	  --recorded $(HANDOFF_TOP_DIR)/final.sha256 constraints/bimini_top.func.sdc $(top_out).func.sdc \
	  --flat $(addprefix $(FLAT_DIR)/,$(FLAT_RUNS)) $(handoff_levels) \
	  --written-after $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/budget_table.rst $(FLAT_DIR)/$(run)/summary.txt) \
	  --ir $(foreach level,$(slice_out) $(top_out),$(foreach supply,$(HANDOFF_SUPPLIES),$(level)_ir_$(supply).rpt))

# Each check seen to fail on a bad input: a view of this handoff with one
# fault that tests/cases/handoff/ describes. Run after make handoff.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
# $(call handoff_must_fail,CASE,COMMAND,TEXT): the command fails, and for the reason that TEXT names
define handoff_must_fail
	@if $(2) > $(HANDOFF_BAD)/$(1).txt 2>&1; then cat $(HANDOFF_BAD)/$(1).txt; echo "$(1): the check passed"; exit 1; fi
	@grep -q '$(3)' $(HANDOFF_BAD)/$(1).txt || { cat $(HANDOFF_BAD)/$(1).txt; echo "$(1): failed, but not for '$(3)'"; exit 1; }
	@echo "$(1): $$(grep -m 1 'FAIL' $(HANDOFF_BAD)/$(1).txt | cut -c 1-240)"
endef

handoff-bad-inputs: handoff-views $(slice_database) $(top_database)
	@test -s $(HANDOFF_WORK)/timing_FF.txt || { echo "handoff-bad-inputs: run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)
	@sed -f $(HANDOFF_CASES)/lef_moved_pin.sed $(slice_out).lef > $(HANDOFF_BAD)/bimini_slice.lef
	$(call handoff_must_fail,lef,$(call handoff_lef,$(HANDOFF_BAD)/bimini_slice.lef,$(slice_database)),shapes differ)
	@sed -f $(HANDOFF_CASES)/order_swapped.sed $(top_out)_ports.txt > $(HANDOFF_BAD)/bimini_top_ports.txt
	$(call handoff_must_fail,order,$(call handoff_order,$(HANDOFF_BAD)/bimini_top_ports.txt,$(top_database),ports),out of order)
	@sed -f $(HANDOFF_CASES)/liberty_renamed_pin.sed $(top_out)_TT.lib > $(HANDOFF_BAD)/bimini_top_TT.lib
	@$(call handoff_liberty_read,$(HANDOFF_BAD)/bimini_top_TT.lib,$(HANDOFF_BAD))
	$(call handoff_must_fail,liberty,$(call handoff_liberty,$(top_database),$(HANDOFF_WORK)/bimini_top_SS.facts \
	  $(HANDOFF_BAD)/bimini_top_TT.facts $(HANDOFF_WORK)/bimini_top_FF.facts),pins differ from the ports)
	@echo "the slice's FF view at SS, log in $(HANDOFF_BAD)/timing_SS.log"
	@$(call handoff_timing,SS,$(slice_out)_FF.lib,$(HANDOFF_BAD)/timing_SS.txt)
	$(call handoff_must_fail,timing,$(call handoff_timing_compare,$(HANDOFF_BAD)/timing_SS.txt,$(HANDOFF_WORK)/timing_FF.txt),more than)
	@$(PYTHON_EXE) $(HANDOFF_CASES)/remove_instance.py $(slice_out).gds $(HANDOFF_BAD)/bimini_slice.gds
	$(call handoff_must_fail,gds,$(call handoff_gds,$(HANDOFF_BAD)/bimini_slice.gds,$(slice_database)),not in the GDS)
	@sed -f $(HANDOFF_CASES)/netlist_other_master.sed $(slice_out).v > $(HANDOFF_BAD)/bimini_slice.v
	$(call handoff_must_fail,netlist,$(call handoff_netlist,$(HANDOFF_BAD)/bimini_slice.v,$(slice_database)),of another master)
	@sed -f $(HANDOFF_CASES)/ir_no_drop.sed $(top_out)_ir_VDD.rpt > $(HANDOFF_BAD)/bimini_top_ir_VDD.rpt
	$(call handoff_must_fail,sources,$(HANDOFF_CHECK) sources --copy $(HANDOFF_BAD)/bimini_slice.lef $(slice_out).lef \
	  --ir $(HANDOFF_BAD)/bimini_top_ir_VDD.rpt,lacks its IR report section)
	@echo "handoff-bad-inputs: each of the $(words $(HANDOFF_CHECKS)) checks failed on its bad input"
