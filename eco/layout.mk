# ECO 1 on the routed 1.0 top: the cones, then placement, route and the final
# database, each stage a session of the router as in the physical flow, from
# whose makefile this takes the level's settings and the stage commands

include flow/Makefile

ECO_DIR ?= build/eco1
ECO_START_DIR ?= $(TOP_DIR)
ECO_NETLIST ?= $(ECO_DIR)/synth/bimini_top.v

# Settings of the ECO's stages
export ECO_DIR
export ECO_START = $(ECO_START_DIR)/final.odb
export ECO_EDITS = $(ECO_DIR)/edits.tcl
# Fillers cleared around each new cell (um)
export ECO_FILL_MARGIN = 1
# Keeps a chain's polarity where it gains an odd number of flops
export ECO_SCAN_INVERTER = INVx1_ASAP7_75t_R
# Repair margins, under the least slack of the paths that the ECO leaves alone
# at global route (run r09), so that only the ECO's paths are repaired
export ECO_HOLD_MARGIN = 10
export ECO_SETUP_MARGIN = 0

ECO_STAGE = $(call run,bimini_top,$(1),$(ECO_DIR)/$(2),TOP_DIR=$(ECO_DIR))
ECO_COMMON = $(COMMON) $(LAYOUT) flow/bimini_top.mk eco/layout.mk eco/common.tcl $(TOP_SDC)

.PHONY: eco-layout
eco-layout: $(ECO_DIR)/final.gds $(ECO_DIR)/final.png $(ECO_DIR)/final_eco.png

# Cones of the changed endpoints, as the router's commands
$(ECO_DIR)/edits.tcl: eco/cones.py eco/endpoints.txt $(ECO_NETLIST) $(ECO_START_DIR)/final.v
	@mkdir -p $(@D)
	$(PYTHON) eco/cones.py --netlist $(ECO_NETLIST) --start $(ECO_START_DIR)/final.v --endpoints eco/endpoints.txt \
	  $(foreach f,$(filter-out %tech_1x_201209.lef,$(CELL_LEFS)),--lef $(f)) --tcl $@ --table $(ECO_DIR)/cones.txt

$(ECO_DIR)/place.sha256: FORCE $(ECO_COMMON) eco/place.tcl $(ECO_DIR)/edits.tcl $(ECO_START) $(SLICE_BUDGET_LIB)
	$(stamp)
$(ECO_DIR)/route.sha256: FORCE $(ECO_COMMON) eco/route.tcl $(ECO_DIR)/place.odb
	$(stamp)
$(ECO_DIR)/final.sha256: FORCE $(ECO_COMMON) eco/final.tcl $(ECO_DIR)/route.odb
	$(stamp)

$(ECO_DIR)/place.odb: $(ECO_DIR)/place.sha256
	$(call ECO_STAGE,eco/place.tcl,place)
$(ECO_DIR)/route.odb: $(ECO_DIR)/route.sha256
	$(call ECO_STAGE,eco/route.tcl,route)
$(ECO_DIR)/final.odb: $(ECO_DIR)/final.sha256
	$(call ECO_STAGE,eco/final.tcl,final)

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(SLICE_DIR)/final.gds flow/gds.py
	$(PYTHON) flow/gds.py --def $(ECO_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  $(foreach f,$(CELL_LEFS) $(SLICE_LEF),--lef $(f)) $(foreach f,$(SLICE_DIR)/final.gds $(CELL_GDS),--cells $(f)) \
	  --allow-empty 'fakeram.*' --out $@ 2>&1 | tee $(ECO_DIR)/final_gds.log

$(ECO_DIR)/final.png: $(ECO_DIR)/final.odb flow/picture.tcl
	$(call picture,$(ECO_DIR)/final.def,$(SLICE_LEF),$@,0.25,M2 M3 M4 M5 M6 M7)

# Close-up of the cells that placement and repair added
$(ECO_DIR)/final_eco.png: $(ECO_DIR)/final.odb eco/picture.tcl
	cat $(ECO_DIR)/place_cells.txt $(ECO_DIR)/route_cells.txt > $(ECO_DIR)/final_eco_cells.txt
	MACRO_LEFS='$(SLICE_LEF)' PICTURE_DEF=$(ECO_DIR)/final.def PICTURE=$@ PICTURE_RESOLUTION=0.02 \
	  PICTURE_LAYERS='M1 M2 M3 M4 M5 M6' PICTURE_CELLS=$(ECO_DIR)/final_eco_cells.txt \
	  QT_QPA_PLATFORM=offscreen $(GUI) -no_init -no_splash -gui eco/picture.tcl > $(@:.png=_picture.log) 2>&1
	test -s $@

# Floorplan and scan settings on the ECO top
.PHONY: eco-floorplan-check
eco-floorplan-check: $(ECO_DIR)/final.odb
	$(PYTHON) flow/check_floorplan.py --settings flow/bimini_top.mk --def $(ECO_DIR)/final.def \
	  $(foreach f,$(CELL_LEFS) $(SLICE_LEF),--lef $(f))
