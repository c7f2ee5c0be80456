# Layout settings of the slice, by stage

export DESIGN_NAME = bimini_slice
export LEVEL_DIR = $(SLICE_DIR)
export NETLIST = $(SLICE_NETLIST)
export FLOW_SDC = $(SLICE_SDC)
export MACRO_LEFS = $(MEMORY_LEFS)
export LIB_FILES = $(CELL_LIBERTY) $(MEMORY_LIBERTY)
export FAST_LIB_FILES = $(CELL_LIBERTY_FAST) $(MEMORY_LIBERTY)
export TYPICAL_LIB_FILES = $(CELL_LIBERTY_TYPICAL) $(MEMORY_LIBERTY)

# Floorplan
export DIE_AREA = 0 0 126.72 190.08
export CORE_AREA = 0.216 0.54 125.712 189.54
export MACRO_HALO = 2.16
export MACRO_PIN_CHANNEL = 5.0
export MACRO_STACK_GAP = 0.48
export READ_CHANNEL = 30.0
export CORRIDOR = 5.4
export PIN_LAYERS = M4 M6
export PIN_PITCH = 0.288
export TAP_DISTANCE = 25

# Power grid
export SUPPLY_PIN_LAYER = M6
# M5 straps at half the M6 pitch, so that each M2 rail meets a via stack every
# 2.16 um: static drop (run r06)
export M5_STRAP_WIDTH = 0.216
export M5_STRAP_SPACING = 0.072
export M5_STRAP_PITCH = 2.16
export M5_STRAP_OFFSET = 1.08
export M6_STRAP_WIDTH = 0.416
export M6_STRAP_SPACING = 0.096
export M6_STRAP_PITCH = 4.32
export M6_STRAP_OFFSET = 1.08

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLOCK_ROUTING_LAYER = M4

# Scan; the chains are stitched on the floorplan with its grid
export STITCH_INPUT = floorplan_grid
export SCAN_CHAINS = 4
# A chain's exit counts this many times its entry when the walk is cut
export EXIT_WEIGHT = 4
export SCAN_EXCLUDE =

# Placement; scan_en is left free in the constraints, so that shift paths are repaired too
export SCAN_EN_FREE = 1
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export PLACE_DENSITY = 0.62
export MAX_FANOUT = 24

# Clock tree and repair. Setup is repaired to a margin at both corners for
# what the routes and extraction may still take; at 833 ps the twenty worst
# endpoints lie within 10 ps of each other (run r12), so the margin reaches
# over that whole group.
export CLOCK_WIRE_LAYER = M5
export CTS_MAX_SKEW = 30
export CTS_EVEN_OUT = 0
export MEMORY_MASTERS = fakeram*
export MEMORY_CLOCK_PIN = clk
# The memories' hold time is 50 ps and their inputs have over 300 ps of setup
# slack, so each memory's clock is taken ahead of the registers that feed it
# (run r18). Each memory's clock gate is ICGx8DC beside its pin, in place of
# release 2.1's BUFx8 (13 ps faster into the 25 fF pin at SS, 9 ps at FF), fed
# by a BUFx8 of its own beside a tap three levels above the nearest leaf: the
# memories are clocked 33 ps ahead of the registers at FF (2.1: 22 ps), with
# 40 ps of transition at SS, and 58 write data bits need hold buffers, against
# 425 two levels above (development run r20)
export MEMORY_TAP_LEVELS = 3
export MEMORY_GATE_PATTERN = ICG*
export MEMORY_GATE_MASTER = ICGx8DC_ASAP7_75t_R
export MEMORY_GATE_DRIVER = BUFx8_ASAP7_75t_R
export CLOCK_PORT = clk
export SETUP_MARGIN = 60
# Hold margins by path class (flow/timing.tcl). The paths at the pins keep
# 20 ps, for what flat timing reads there apart from the slice's own timing.
# Paths inside the slice read the same in flat timing as alone (within
# 0.2 ps, run r17), so they keep only what sign-off reads apart from the
# router's extraction: at most 4.6 ps on r17's scan inputs, 3.7 ps on the
# other ends within 30 ps.
export HOLD_MARGIN = 20
export HOLD_MARGIN_INSIDE = 5
# The kit's hold buffers give about twice the delay per area of BUFx2 at FF
# (run r18); hold repair alone may use them, and their nets keep 20% of the
# slew limit in hand
export HOLD_CELLS = HB*xp67_ASAP7_75t_R
export HOLD_SLEW_MARGIN = 20

# Detailed route starts only within these slacks at global route (ps)
export ROUTE_SETUP_FLOOR = -20
export ROUTE_HOLD_FLOOR = -5

# Fill
export FILL_CELLS = FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*
