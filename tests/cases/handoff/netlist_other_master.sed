# The first RVT scan flop of the netlist turned LVT
0,/^ SDFHx1_ASAP7_75t_R /s// SDFHx1_ASAP7_75t_L /
