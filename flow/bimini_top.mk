# Layout settings of the top, by stage

export DESIGN_NAME = bimini_top
export LEVEL_DIR = $(TOP_DIR)
export NETLIST = $(TOP_NETLIST)
export FLOW_SDC = $(TOP_SDC)
export MACRO_LEFS = $(SLICE_LEF)
export LIB_FILES = $(CELL_LIBERTY) $(SLICE_BUDGET_LIB)
export FAST_LIB_FILES = $(CELL_LIBERTY_FAST) $(SLICE_BUDGET_FAST_LIB)

# Floorplan: two slices on each side of the spine, rows only in the spine
export DIE_AREA = 0 0 318.528 388.8
export CORE_AREA = 129.33 0.54 189.162 388.26
export SLICE_MARGIN = 2.304
export SLICE_CHANNEL = 6.0
export MACRO_HALO = 0.27
export PIN_LAYERS = M5 M7
export PIN_PITCH = 0.064
export TAP_DISTANCE = 25

# Power grid: rails, M5 and M6 in the spine, M7 to M9 over the die
export SUPPLY_PIN_LAYER = M9
export M5_STRAP_WIDTH = 0.12
export M5_STRAP_SPACING = 0.072
export M5_STRAP_PITCH = 4.32
export M5_STRAP_OFFSET = 1.08
export M6_STRAP_WIDTH = 0.288
export M6_STRAP_SPACING = 0.096
export M6_STRAP_PITCH = 4.32
export M6_STRAP_OFFSET = 1.08
export M7_STRAP_WIDTH = 0.544
export M7_STRAP_SPACING = 0.544
export M7_STRAP_PITCH = 10.8
export M7_STRAP_OFFSET = 2.16
export M8_STRAP_WIDTH = 1.6
export M8_STRAP_SPACING = 1.04
export M8_STRAP_PITCH = 5.28
export M8_STRAP_OFFSET = 2.16
export M9_STRAP_WIDTH = 1.6
export M9_STRAP_SPACING = 1.04
export M9_STRAP_PITCH = 5.28
export M9_STRAP_OFFSET = 2.16
# The slices' M7 and M9 straps reach halfway into the channels (left bottom
# right top), so that the M9 straps of a column join across the channel
export SLICE_GRID_HALO = 0 4.32 0 4.32

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_ROUTING_LAYER = M4

# Link registers beside the slice pins they serve: regions of this width
# from the spine's edge, the pin group's span plus the pad, and room for the
# registers at this density (Bimini-SDE plan, slice port budgets)
export LINK_REGION_WIDTH = 20
export LINK_REGION_PAD = 2
export LINK_REGION_DENSITY = 0.5

# Port registers of the stream inputs in a band along the spine's south edge,
# at this density, which leaves room for their hold buffers (at 0.5 the band
# had no row left for them)
export PORT_REGION_PORTS = feat_valid feat_data hyp_in_valid hyp_in_data hyp_out_ready
export PORT_REGION_DENSITY = 0.25

# Scan: the chains are stitched on the floorplan with the link regions;
# reset synchronizers and the crossing's synchronizers stay off the chains
export STITCH_INPUT = floorplan_links
export SCAN_CHAINS = 4
# A chain's exit counts this many times its entry when the walk is cut
export EXIT_WEIGHT = 4
export SCAN_EXCLUDE = *_reset.* *_sync.*

# Placement; scan_en is left free in the constraints, so that shift paths are repaired too
export SCAN_EN_FREE = 1
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export PLACE_DENSITY = 0.62
export MAX_FANOUT = 24

# Clock tree and repair. The slices' clock pins stay on the tree, which
# balances them by the insertion delay of their timing views.
export CLOCK_WIRE_LAYER = M5
export CTS_MAX_SKEW = 30
# The tree's cells: LVT buffers. Left to pick, the tree builder took RVT ones
# once the split had its slice queues, and hyp_in_valid missed by 41 ps at
# global route (development run r22).
export CTS_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
  BUFx24_ASAP7_75t_L
# Slices and spine evened out after the tree (run r06)
export CTS_EVEN_OUT = 1
# The spine's branch takes slower flavors after the tree until the spine's
# registers meet the block's mean arrival (flow/spine_branch.tcl); with the
# slice queues the tree left them 28 ps before it at SS and 14 at FF (r22)
export SPINE_BALANCE = 1
export MEMORY_MASTERS =
export MEMORY_CLOCK_PIN = clk
export MEMORY_TAP_LEVELS = 0
export CLOCK_PORT = clk
# reg_clk's tree is delayed at its root to meet, at FF, the clk registers that
# its registers exchange data with, since scan shift drives both from one
# tester clock
export CLOCK_BALANCE = reg_clk clk
export CLOCK_BALANCE_CELL = BUFx4_ASAP7_75t_L
export SETUP_MARGIN = 20
# Hold margins by path class (flow/timing.tcl). Hold at the port registers
# read 12 ps worse at FF in flat timing than in the router's own figures, so
# the paths from the ports and the slices' pins keep 20 ps; the spine's own
# paths keep what sign-off reads apart from the router's extraction.
export HOLD_MARGIN = 20
export HOLD_MARGIN_INSIDE = 5
export HOLD_CELLS = HB*xp67_ASAP7_75t_R
export HOLD_SLEW_MARGIN = 20
# Hold from these inputs counts from the whole block's mean clock arrival, as
# flat timing counts it (release 1.2: +2.9 ps flat against +15.0 at sign-off)
export FLAT_HOLD_INPUTS = feat_valid feat_data hyp_in_valid hyp_in_data hyp_out_ready scan_in

# Timing ECO in the final stage: hold buffers on the paths from the slices'
# pins to the spine step to faster flavors until each such path has this
# setup slack, while hold keeps the repair's margin (ps). The router's
# extraction read 14 ps more slack on these paths than flat timing on the
# sign-off extraction (run r13), so the target sits that much above the
# setup margin and some more. Paths from the inputs add the difference
# between the block's and the spine's mean clock arrival. Before the swaps,
# the buffers that clock only the spine step to slower flavors while that
# difference shrinks at the worse corner (flow/timing_eco.tcl).
export TIMING_ECO = flow/timing_eco.tcl
export ECO_SETUP_TARGET = 40
export ECO_HOLD_FLOOR = 20

# Detailed route starts only within these slacks at global route (ps)
export ROUTE_SETUP_FLOOR = -20
export ROUTE_HOLD_FLOOR = -5

# Fill
export FILL_CELLS = FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*
