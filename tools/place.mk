# The router that runs the layout scripts of flow/, one session a stage. With
# --no-guess a stage stops where a constraint matches nothing or a value is
# guessed, and it ends by the checks that tools/stage.tcl names.

LAYPNR ?= laypnr

# At the top the slices are timing models. STA-3792 and STA-3793 say that a
# model cannot see slice pins that switch together or are tied; the top's
# timing is then the more pessimistic one, which placement may accept.
# The memories have only a typical view, which each corner reads again
# (STA-1140). The kit's fast RVT library of simple gates adds an
# unconditional arc to XOR2 and XNOR2 beside the conditional ones that the
# slow library has; the timer passes it by (STA-1122) and times those.
# With both corners loaded, a timing command that names no corner takes the
# first, the slow one (STA-1556); the end checks are such commands.
# The technology LEF gives density limits for M5 and the pad layer, which the
# router leaves to a fill step (DRT-9890); the flow has no metal fill, so
# these limits stand unchecked.
# repair_routed_timing counts antennas before and after each round, and the
# kit states no antenna rule (ANT-9700), so there is nothing to count.
ROUTER_ALLOW = STA-3792,STA-3793,STA-1140:fakeram,STA-1122:asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407,STA-1556,DRT-9890,ANT-9700

ROUTER = STAGE_SCRIPT=$(1) $(LAYPNR) -no_init -no_splash --no-guess --allow $(ROUTER_ALLOW) \
  -threads $(NUM_CORES) -exit tools/stage.tcl
