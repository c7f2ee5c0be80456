rtl/models/fakeram_256x64.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/models/fakeram7_64x256.sv
rtl/models/fakeram7_128x64.sv
