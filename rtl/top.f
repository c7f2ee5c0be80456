rtl/bimini_pkg.sv
rtl/spine/bimini_spine_pkg.sv
rtl/common/bimini_sync.sv
rtl/common/bimini_clock_gate.sv
rtl/common/bimini_bank_ram.sv
rtl/common/bimini_left_ram.sv
rtl/common/bimini_hypothesis_ram.sv
rtl/slice/bimini_warp.sv
rtl/slice/bimini_read_aligner.sv
rtl/slice/bimini_cost_lane.sv
rtl/slice/bimini_cost_array.sv
rtl/slice/bimini_selector.sv
rtl/slice/bimini_bank_loader.sv
rtl/slice/bimini_hypothesis_rows.sv
rtl/slice/bimini_tile_control.sv
rtl/slice/bimini_slice.sv
rtl/spine/bimini_reset_sync.sv
rtl/spine/bimini_reset_pipeline.sv
rtl/spine/bimini_registers.sv
rtl/spine/bimini_register_port.sv
rtl/spine/bimini_band_sequencer.sv
rtl/spine/bimini_feature_feed.sv
rtl/spine/bimini_hypothesis_split.sv
rtl/spine/bimini_hypothesis_merge.sv
rtl/bimini_top.sv
