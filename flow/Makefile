# Physical flow of the slice and the top, from the floorplan to GDS and views

include tools/place.mk

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PYTHON ?= python3
GUI ?= openroad
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

SLICE_DIR ?= build/bimini_slice
TOP_DIR ?= build/bimini_top
SLICE_NETLIST ?= $(SLICE_DIR)/synth/bimini_slice.v
TOP_NETLIST ?= $(TOP_DIR)/synth/bimini_top.v
SLICE_SDC ?= constraints/bimini_slice.func.sdc
TOP_SDC ?= constraints/bimini_top.func.sdc
export SLICE_DIR TOP_DIR SLICE_NETLIST TOP_NETLIST SLICE_SDC TOP_SDC NUM_CORES

export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIBERTY = $(PLATFORM_DIR)/lib/NLDM
cell_liberty = $(foreach vt,R L SL, \
  $(LIBERTY)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIBERTY)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIBERTY)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIBERTY)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIBERTY)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
CELL_LIBERTY = $(call cell_liberty,SS)
CELL_LIBERTY_FAST = $(call cell_liberty,FF)
CELL_LIBERTY_TYPICAL = $(call cell_liberty,TT)
MEMORY_LIBERTY = $(foreach m,fakeram_256x64 fakeram7_64x256 fakeram7_128x64,$(LIBERTY)/$(m).lib)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MEMORY_LEFS = $(foreach m,fakeram_256x64 fakeram7_64x256 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(m).lef)

CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

# The top reads the slice's routed views once they exist, else its placed
# abstract and model
SLICE_VIEWS = $(SLICE_DIR)/views
ifneq ($(wildcard $(SLICE_VIEWS)/bimini_slice.lef),)
SLICE_LEF = $(SLICE_VIEWS)/bimini_slice.lef
SLICE_LIB = $(SLICE_VIEWS)/bimini_slice_SS.lib
else
SLICE_LEF = $(SLICE_DIR)/place_abstract.lef
SLICE_LIB = $(SLICE_DIR)/place_model.lib
endif
SLICE_FAST_LIB = $(SLICE_VIEWS)/bimini_slice_FF.lib
# The top's layout times each slice link against the slice's budgets: its
# model of the slice is the slice's view with every port arc set to the
# port's budget (Bimini-SDE plan, slice port budgets). Before the slice is
# routed, a placed top reads the placed model as it stands.
ifneq ($(wildcard $(SLICE_VIEWS)/bimini_slice.lef),)
SLICE_BUDGET_LIB = $(SLICE_VIEWS)/bimini_slice_SS.budget.lib
SLICE_BUDGET_FAST_LIB = $(SLICE_VIEWS)/bimini_slice_FF.budget.lib
else
SLICE_BUDGET_LIB = $(SLICE_LIB)
SLICE_BUDGET_FAST_LIB = $(SLICE_FAST_LIB)
endif
export SLICE_LEF SLICE_LIB SLICE_FAST_LIB SLICE_BUDGET_LIB SLICE_BUDGET_FAST_LIB

# A stage runs in a session of its own with its level's settings, and leaves
# a database, a DEF and a log. It is redone when the content of its inputs
# changes: the stamp is rewritten only then.
ifdef LEVEL
include flow/$(LEVEL).mk
endif

.PHONY: FORCE stage place-slice place-top layout-slice layout-top layout-figures pins-check-slice \
  floorplan-check floorplan-check-slice floorplan-check-top \
  floorplan-check-routed floorplan-check-routed-slice floorplan-check-routed-top pictures
FORCE:

# Stamps of the views, which make would otherwise take for intermediate files
.SECONDARY: $(foreach corner,SS FF TT,$(SLICE_DIR)/views_$(corner).sha256)

stage:
	$(call ROUTER,$(SCRIPT)) 2>&1 | tee $(LOG)

# $(call run,LEVEL,SCRIPT,OUTPUT_STEM[,VARIABLES])
define run
	$(MAKE) --no-print-directory -f flow/Makefile stage LEVEL=$(1) SCRIPT=$(2) LOG=$(3).log $(4)
endef

# The stamp's prerequisites are the stage's inputs.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON = flow/Makefile tools/place.mk flow/read_lef.tcl flow/libraries.tcl
LAYOUT = tools/stage.tcl flow/corners.tcl flow/timing.tcl

# Slice

$(SLICE_DIR)/floorplan.sha256: FORCE $(COMMON) flow/bimini_slice.mk flow/floorplan_slice.tcl $(SLICE_NETLIST) $(SLICE_SDC)
	$(stamp)
$(SLICE_DIR)/floorplan_scan.sha256: FORCE $(COMMON) flow/bimini_slice.mk flow/scan_swap.tcl $(SLICE_DIR)/floorplan.odb
	$(stamp)
$(SLICE_DIR)/floorplan_grid.sha256: FORCE $(COMMON) flow/bimini_slice.mk flow/pdn_slice.tcl $(SLICE_DIR)/floorplan_scan.odb
	$(stamp)
$(SLICE_DIR)/place_stitch.sha256: FORCE $(COMMON) flow/bimini_slice.mk flow/scan_stitch.tcl $(SLICE_DIR)/floorplan_grid.odb $(SLICE_SDC)
	$(stamp)
$(SLICE_DIR)/place.sha256: FORCE $(COMMON) flow/bimini_slice.mk flow/place.tcl $(SLICE_DIR)/place_stitch.odb $(SLICE_SDC)
	$(stamp)
$(SLICE_DIR)/place_abstract.sha256: FORCE $(COMMON) flow/bimini_slice.mk flow/abstract_slice.tcl flow/pin_order.tcl \
  $(SLICE_DIR)/place.odb $(SLICE_SDC)
	$(stamp)

$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/floorplan.sha256
	$(call run,bimini_slice,flow/floorplan_slice.tcl,$(SLICE_DIR)/floorplan)
$(SLICE_DIR)/floorplan_scan.odb: $(SLICE_DIR)/floorplan_scan.sha256
	$(call run,bimini_slice,flow/scan_swap.tcl,$(SLICE_DIR)/floorplan_scan)
$(SLICE_DIR)/floorplan_grid.odb: $(SLICE_DIR)/floorplan_grid.sha256
	$(call run,bimini_slice,flow/pdn_slice.tcl,$(SLICE_DIR)/floorplan_grid)
$(SLICE_DIR)/place_stitch.odb: $(SLICE_DIR)/place_stitch.sha256
	$(call run,bimini_slice,flow/scan_stitch.tcl,$(SLICE_DIR)/place_stitch)
$(SLICE_DIR)/place.odb: $(SLICE_DIR)/place.sha256
	$(call run,bimini_slice,flow/place.tcl,$(SLICE_DIR)/place)
$(SLICE_DIR)/place_abstract.lef: $(SLICE_DIR)/place_abstract.sha256
	$(call run,bimini_slice,flow/abstract_slice.tcl,$(SLICE_DIR)/place_abstract)
$(SLICE_DIR)/place_model.lib: $(SLICE_DIR)/place_abstract.lef
	test -s $@

place-slice: $(SLICE_DIR)/place.odb $(SLICE_DIR)/place_abstract.lef

# Clock tree, scan order, timing repair, routing and the final database,
# each stage from the one before
$(SLICE_DIR)/clock_tree.sha256: FORCE $(COMMON) $(LAYOUT) flow/bimini_slice.mk flow/clock_tree.tcl $(SLICE_DIR)/place.odb $(SLICE_SDC)
	$(stamp)
$(SLICE_DIR)/scan_order.sha256: FORCE $(COMMON) $(LAYOUT) flow/bimini_slice.mk flow/scan_order.tcl $(SLICE_DIR)/clock_tree.odb $(SLICE_SDC)
	$(stamp)
$(SLICE_DIR)/cts.sha256: FORCE $(COMMON) $(LAYOUT) flow/bimini_slice.mk flow/cts.tcl $(SLICE_DIR)/scan_order.odb $(SLICE_SDC)
	$(stamp)
$(SLICE_DIR)/groute.sha256: FORCE $(COMMON) $(LAYOUT) flow/bimini_slice.mk flow/groute.tcl $(SLICE_DIR)/cts.odb $(SLICE_SDC)
	$(stamp)
$(SLICE_DIR)/route.sha256: FORCE $(COMMON) $(LAYOUT) flow/bimini_slice.mk flow/route.tcl $(SLICE_DIR)/groute.odb $(SLICE_SDC)
	$(stamp)
$(SLICE_DIR)/final.sha256: FORCE $(COMMON) $(LAYOUT) flow/bimini_slice.mk flow/final.tcl $(SLICE_DIR)/route.odb $(SLICE_SDC)
	$(stamp)
$(SLICE_DIR)/views_%.sha256: FORCE $(COMMON) flow/bimini_slice.mk flow/views.tcl flow/pin_order.tcl $(SLICE_DIR)/final.odb $(SLICE_SDC)
	$(stamp)

$(SLICE_DIR)/clock_tree.odb: $(SLICE_DIR)/clock_tree.sha256
	$(call run,bimini_slice,flow/clock_tree.tcl,$(SLICE_DIR)/clock_tree)
$(SLICE_DIR)/scan_order.odb: $(SLICE_DIR)/scan_order.sha256
	$(call run,bimini_slice,flow/scan_order.tcl,$(SLICE_DIR)/scan_order)
$(SLICE_DIR)/cts.odb: $(SLICE_DIR)/cts.sha256
	$(call run,bimini_slice,flow/cts.tcl,$(SLICE_DIR)/cts)
$(SLICE_DIR)/groute.odb: $(SLICE_DIR)/groute.sha256
	$(call run,bimini_slice,flow/groute.tcl,$(SLICE_DIR)/groute)
$(SLICE_DIR)/route.odb: $(SLICE_DIR)/route.sha256
	$(call run,bimini_slice,flow/route.tcl,$(SLICE_DIR)/route)
$(SLICE_DIR)/final.odb: $(SLICE_DIR)/final.sha256
	$(call run,bimini_slice,flow/final.tcl,$(SLICE_DIR)/final)

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(SLICE_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  $(foreach f,$(CELL_LEFS) $(MEMORY_LEFS),--lef $(f)) $(foreach f,$(CELL_GDS),--cells $(f)) \
	  --allow-empty 'fakeram.*' --out $@ 2>&1 | tee $(SLICE_DIR)/final_gds.log

# The mean clock arrival inside the slice comes with each timing view, and
# the netlist with the final database
$(SLICE_VIEWS)/bimini_slice_%.arrival: $(SLICE_VIEWS)/bimini_slice_%.lib ;
$(SLICE_DIR)/final.v: $(SLICE_DIR)/final.odb ;

# Timing views, one corner a session, and at the slow corner the abstract
# and the pin order
$(SLICE_VIEWS)/bimini_slice_%.lib: $(SLICE_DIR)/views_%.sha256
	$(call run,bimini_slice,flow/views.tcl,$(SLICE_DIR)/views_$*,VIEW_CORNER=$*)
$(SLICE_VIEWS)/bimini_slice.lef $(SLICE_VIEWS)/bimini_slice_pins.txt: $(SLICE_VIEWS)/bimini_slice_SS.lib
	test -s $@

$(SLICE_VIEWS)/bimini_slice_%.budget.lib: $(SLICE_VIEWS)/bimini_slice_%.lib flow/budget_model.py flow/budget_table.py \
  $(SLICE_SDC) $(TOP_SDC)
	$(PYTHON) flow/budget_model.py --view $< --sdc $(SLICE_SDC) --top-sdc $(TOP_SDC) \
	  --arrival $(SLICE_VIEWS)/bimini_slice_$*.arrival --out $@

# The routed slice keeps the pins of its placement
pins-check-slice: $(SLICE_VIEWS)/bimini_slice_pins.txt $(SLICE_DIR)/place_abstract.lef
	diff <(tail -n +2 $(SLICE_DIR)/place_pins.txt) <(tail -n +2 $(SLICE_VIEWS)/bimini_slice_pins.txt)
	@echo "pins unchanged: $$(tail -n +2 $(SLICE_VIEWS)/bimini_slice_pins.txt | wc -l) pin shapes"

layout-slice: $(SLICE_DIR)/final.gds $(foreach corner,SS FF TT,$(SLICE_VIEWS)/bimini_slice_$(corner).lib) \
  $(SLICE_VIEWS)/bimini_slice.lef pins-check-slice $(SLICE_DIR)/final.png

# Top, on the slice's routed views or else its placed abstract and model

$(TOP_DIR)/floorplan.sha256: FORCE $(COMMON) flow/bimini_top.mk flow/floorplan_top.tcl $(TOP_NETLIST) $(TOP_SDC) \
  $(SLICE_LEF) $(SLICE_BUDGET_LIB)
	$(stamp)
$(TOP_DIR)/floorplan_scan.sha256: FORCE $(COMMON) flow/bimini_top.mk flow/scan_swap.tcl $(TOP_DIR)/floorplan.odb
	$(stamp)
$(TOP_DIR)/floorplan_grid.sha256: FORCE $(COMMON) flow/bimini_top.mk flow/pdn_top.tcl $(TOP_DIR)/floorplan_scan.odb
	$(stamp)
$(TOP_DIR)/floorplan_links.sha256: FORCE $(COMMON) flow/bimini_top.mk flow/link_regions.tcl $(TOP_DIR)/floorplan_grid.odb
	$(stamp)
$(TOP_DIR)/place_stitch.sha256: FORCE $(COMMON) flow/bimini_top.mk flow/scan_stitch.tcl $(TOP_DIR)/floorplan_links.odb $(TOP_SDC)
	$(stamp)
$(TOP_DIR)/place.sha256: FORCE $(COMMON) flow/bimini_top.mk flow/place.tcl $(TOP_DIR)/place_stitch.odb $(TOP_SDC) \
  $(SLICE_BUDGET_LIB)
	$(stamp)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.sha256
	$(call run,bimini_top,flow/floorplan_top.tcl,$(TOP_DIR)/floorplan)
$(TOP_DIR)/floorplan_scan.odb: $(TOP_DIR)/floorplan_scan.sha256
	$(call run,bimini_top,flow/scan_swap.tcl,$(TOP_DIR)/floorplan_scan)
$(TOP_DIR)/floorplan_grid.odb: $(TOP_DIR)/floorplan_grid.sha256
	$(call run,bimini_top,flow/pdn_top.tcl,$(TOP_DIR)/floorplan_grid)
$(TOP_DIR)/floorplan_links.odb: $(TOP_DIR)/floorplan_links.sha256
	$(call run,bimini_top,flow/link_regions.tcl,$(TOP_DIR)/floorplan_links)
$(TOP_DIR)/place_stitch.odb: $(TOP_DIR)/place_stitch.sha256
	$(call run,bimini_top,flow/scan_stitch.tcl,$(TOP_DIR)/place_stitch)
$(TOP_DIR)/place.odb: $(TOP_DIR)/place.sha256
	$(call run,bimini_top,flow/place.tcl,$(TOP_DIR)/place)

place-top: $(TOP_DIR)/place.odb

$(TOP_DIR)/clock_tree.sha256: FORCE $(COMMON) $(LAYOUT) flow/bimini_top.mk flow/clock_tree.tcl flow/spine_branch.tcl \
  $(TOP_DIR)/place.odb $(TOP_SDC) $(SLICE_BUDGET_LIB) $(SLICE_BUDGET_FAST_LIB) $(SLICE_DIR)/final.v \
  $(foreach corner,SS FF,$(SLICE_VIEWS)/bimini_slice_$(corner).arrival)
	$(stamp)
$(TOP_DIR)/scan_order.sha256: FORCE $(COMMON) $(LAYOUT) flow/bimini_top.mk flow/scan_order.tcl $(TOP_DIR)/clock_tree.odb $(TOP_SDC) \
  $(SLICE_BUDGET_LIB) $(SLICE_BUDGET_FAST_LIB)
	$(stamp)
$(TOP_DIR)/cts.sha256: FORCE $(COMMON) $(LAYOUT) flow/bimini_top.mk flow/cts.tcl $(TOP_DIR)/scan_order.odb $(TOP_SDC) \
  $(SLICE_BUDGET_LIB) $(SLICE_BUDGET_FAST_LIB)
	$(stamp)
$(TOP_DIR)/groute.sha256: FORCE $(COMMON) $(LAYOUT) flow/bimini_top.mk flow/groute.tcl $(TOP_DIR)/cts.odb $(TOP_SDC) \
  $(SLICE_BUDGET_LIB) $(SLICE_BUDGET_FAST_LIB)
	$(stamp)
$(TOP_DIR)/route.sha256: FORCE $(COMMON) $(LAYOUT) flow/bimini_top.mk flow/route.tcl $(TOP_DIR)/groute.odb $(TOP_SDC) \
  $(SLICE_BUDGET_LIB) $(SLICE_BUDGET_FAST_LIB)
	$(stamp)
$(TOP_DIR)/final.sha256: FORCE $(COMMON) $(LAYOUT) flow/bimini_top.mk flow/final.tcl flow/timing_eco.tcl flow/spine_branch.tcl $(TOP_DIR)/route.odb \
  $(TOP_SDC) $(SLICE_BUDGET_LIB) $(SLICE_BUDGET_FAST_LIB) $(SLICE_DIR)/final.v $(foreach corner,SS FF,$(SLICE_VIEWS)/bimini_slice_$(corner).arrival)
	$(stamp)

$(TOP_DIR)/clock_tree.odb: $(TOP_DIR)/clock_tree.sha256
	$(call run,bimini_top,flow/clock_tree.tcl,$(TOP_DIR)/clock_tree)
$(TOP_DIR)/scan_order.odb: $(TOP_DIR)/scan_order.sha256
	$(call run,bimini_top,flow/scan_order.tcl,$(TOP_DIR)/scan_order)
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.sha256
	$(call run,bimini_top,flow/cts.tcl,$(TOP_DIR)/cts)
$(TOP_DIR)/groute.odb: $(TOP_DIR)/groute.sha256
	$(call run,bimini_top,flow/groute.tcl,$(TOP_DIR)/groute)
$(TOP_DIR)/route.odb: $(TOP_DIR)/route.sha256
	$(call run,bimini_top,flow/route.tcl,$(TOP_DIR)/route)
$(TOP_DIR)/final.odb: $(TOP_DIR)/final.sha256
	$(call run,bimini_top,flow/final.tcl,$(TOP_DIR)/final)

# The slices' own GDS stands in for their abstract, four instances of it
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(SLICE_DIR)/final.gds flow/gds.py
	$(PYTHON) flow/gds.py --def $(TOP_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  $(foreach f,$(CELL_LEFS) $(SLICE_LEF),--lef $(f)) $(foreach f,$(SLICE_DIR)/final.gds $(CELL_GDS),--cells $(f)) \
	  --allow-empty 'fakeram.*' --out $@ 2>&1 | tee $(TOP_DIR)/final_gds.log

# The top's layout needs the slice's routed views, which a run of
# layout-slice leaves for the next call of make.
ifneq ($(filter layout-top,$(MAKECMDGOALS)),)
ifeq ($(wildcard $(SLICE_VIEWS)/bimini_slice.lef),)
$(error the top's layout reads the slice's routed views: run layout-slice first)
endif
endif
layout-top: $(TOP_DIR)/final.gds $(TOP_DIR)/final.png

# Figures of every stage that has run, by level (ps, um2, %, s)
FIGURES = setup_wns_slow setup_tns_slow hold_wns_slow setup_wns_fast hold_wns_fast hold_tns_fast \
  cell_area utilization overflow route_violations run_time
layout-figures:
	@printf '%-13s %-7s' level stage; printf ' %s' $(FIGURES); echo
	@for level in $(SLICE_DIR) $(TOP_DIR); do \
	  for stage in cts groute route final; do \
	    test -f $$level/$${stage}_timing.rpt || continue; \
	    awk -v level=$$(basename $$level) -v stage=$$stage -v names='$(FIGURES)' \
	      'NF == 0 {exit} {value[$$1] = $$2} \
	       END {printf "%-13s %-7s", level, stage; n = split(names, name); \
	            for (i = 1; i <= n; i++) printf " %*s", length(name[i]), (name[i] in value ? value[name[i]] : "-"); print ""}' \
	      $$level/$${stage}_timing.rpt; \
	  done; \
	done

# Floorplan and scan targets of the placed levels

floorplan-check: floorplan-check-slice floorplan-check-top

floorplan-check-slice: $(SLICE_DIR)/place.odb
	$(PYTHON) flow/check_floorplan.py --settings flow/bimini_slice.mk --def $(SLICE_DIR)/place.def \
	  $(foreach f,$(CELL_LEFS) $(MEMORY_LEFS),--lef $(f))

floorplan-check-top: $(TOP_DIR)/place.odb
	$(PYTHON) flow/check_floorplan.py --settings flow/bimini_top.mk --def $(TOP_DIR)/place.def \
	  $(foreach f,$(CELL_LEFS) $(SLICE_LEF),--lef $(f))

# The same targets on the routed levels

floorplan-check-routed: floorplan-check-routed-slice floorplan-check-routed-top

floorplan-check-routed-slice: $(SLICE_DIR)/final.odb
	$(PYTHON) flow/check_floorplan.py --settings flow/bimini_slice.mk --def $(SLICE_DIR)/final.def \
	  $(foreach f,$(CELL_LEFS) $(MEMORY_LEFS),--lef $(f))

floorplan-check-routed-top: $(TOP_DIR)/final.odb
	$(PYTHON) flow/check_floorplan.py --settings flow/bimini_top.mk --def $(TOP_DIR)/final.def \
	  $(foreach f,$(CELL_LEFS) $(SLICE_LEF),--lef $(f))

# Pictures of the placed and routed levels

# $(call picture,DEF,LEFS,PNG,MICRONS_PER_PIXEL,LAYERS)
define picture
	MACRO_LEFS='$(2)' PICTURE_DEF=$(1) PICTURE=$(3) PICTURE_RESOLUTION=$(4) PICTURE_LAYERS='$(5)' \
	  QT_QPA_PLATFORM=offscreen $(GUI) -no_init -no_splash -gui flow/picture.tcl > $(3:.png=_picture.log) 2>&1
	test -s $(3)
endef

pictures: $(SLICE_DIR)/place.png $(TOP_DIR)/place.png

$(SLICE_DIR)/place.png: $(SLICE_DIR)/place.odb flow/picture.tcl
	$(call picture,$(SLICE_DIR)/place.def,$(MEMORY_LEFS),$@,0.1,M1 M4 M6)

$(TOP_DIR)/place.png: $(TOP_DIR)/place.odb flow/picture.tcl
	$(call picture,$(TOP_DIR)/place.def,$(SLICE_LEF),$@,0.25,M1 M5 M7)

$(SLICE_DIR)/final.png: $(SLICE_DIR)/final.odb flow/picture.tcl
	$(call picture,$(SLICE_DIR)/final.def,$(MEMORY_LEFS),$@,0.1,M2 M3 M4 M5 M6)

$(TOP_DIR)/final.png: $(TOP_DIR)/final.odb flow/picture.tcl
	$(call picture,$(TOP_DIR)/final.def,$(SLICE_LEF),$@,0.25,M2 M3 M4 M5 M6 M7)

# Hold buffers, scan hops and clock arrivals at the clock tree and final
# stages of each level

# $(call hold_report,LEVEL,LEVEL_DIR,STAGE)
define hold_report
	$(call run,$(1),flow/hold_buffers.tcl,$(2)/$(3)_hold_buffers,HOLD_STAGE=$(3))
	$(PYTHON) flow/hold_buffers.py $(2)/$(3)_hold_buffers.tsv --out $(2)/$(3)_hold_buffers.rpt > /dev/null
endef

HOLD_STAGES = cts final
.PHONY: hold-buffers hold-buffers-of
hold-buffers: $(foreach stage,$(HOLD_STAGES),$(SLICE_DIR)/$(stage)_hold_buffers.rpt $(TOP_DIR)/$(stage)_hold_buffers.rpt) \
  $(SLICE_DIR)/final_repair_buffers.rpt $(TOP_DIR)/final_repair_buffers.rpt $(SLICE_DIR)/final_memory_clocks.rpt

# The SRAMs' clock arrival and transition against the registers'
$(SLICE_DIR)/final_memory_clocks.rpt: $(SLICE_DIR)/final.odb flow/memory_clocks.tcl
	$(call run,bimini_slice,flow/memory_clocks.tcl,$(SLICE_DIR)/final_memory_clocks)

# The repair's buffers of the final stage, by the net each one serves
$(SLICE_DIR)/final_repair_buffers.rpt: $(SLICE_DIR)/final.odb flow/repair_buffers.tcl
	$(call run,bimini_slice,flow/repair_buffers.tcl,$(SLICE_DIR)/final_repair_buffers,REPAIR_STAGE=final)

$(TOP_DIR)/final_repair_buffers.rpt: $(TOP_DIR)/final.odb flow/repair_buffers.tcl
	$(call run,bimini_top,flow/repair_buffers.tcl,$(TOP_DIR)/final_repair_buffers,REPAIR_STAGE=final)

$(SLICE_DIR)/%_hold_buffers.rpt: $(SLICE_DIR)/%.odb flow/hold_buffers.tcl flow/hold_buffers.py
	$(call hold_report,bimini_slice,$(SLICE_DIR),$*)

$(TOP_DIR)/%_hold_buffers.rpt: $(TOP_DIR)/%.odb flow/hold_buffers.tcl flow/hold_buffers.py
	$(call hold_report,bimini_top,$(TOP_DIR),$*)

# The same reports of a finished build elsewhere, such as a release's, read
# as it stands and never rebuilt: make -f flow/Makefile hold-buffers-of BUILT=DIR
hold-buffers-of:
	@test -d '$(BUILT)/bimini_slice' && test -d '$(BUILT)/bimini_top' || { echo "BUILT: no levels in '$(BUILT)'"; exit 1; }
	for level in bimini_slice bimini_top; do \
	  for stage in $(HOLD_STAGES); do \
	    $(MAKE) --no-print-directory -f flow/Makefile stage LEVEL=$$level SCRIPT=flow/hold_buffers.tcl \
	      LOG=$(BUILT)/$$level/$${stage}_hold_buffers.log HOLD_STAGE=$$stage \
	      SLICE_DIR=$(BUILT)/bimini_slice TOP_DIR=$(BUILT)/bimini_top > /dev/null; \
	    $(PYTHON) flow/hold_buffers.py $(BUILT)/$$level/$${stage}_hold_buffers.tsv \
	      --out $(BUILT)/$$level/$${stage}_hold_buffers.rpt > /dev/null; \
	  done; \
	  $(MAKE) --no-print-directory -f flow/Makefile stage LEVEL=$$level SCRIPT=flow/repair_buffers.tcl \
	    LOG=$(BUILT)/$$level/final_repair_buffers.log REPAIR_STAGE=final \
	    SLICE_DIR=$(BUILT)/bimini_slice TOP_DIR=$(BUILT)/bimini_top > /dev/null; \
	done
	$(MAKE) --no-print-directory -f flow/Makefile stage LEVEL=bimini_slice SCRIPT=flow/memory_clocks.tcl \
	  LOG=$(BUILT)/bimini_slice/final_memory_clocks.log SLICE_DIR=$(BUILT)/bimini_slice > /dev/null
