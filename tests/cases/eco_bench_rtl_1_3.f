sim/ICGx1_ASAP7_75t_R.sv
sim/fakeram7_2048x39.sv
sim/fakeram7_128x64.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_2048x39.sv
rtl/sram_128x64.sv
rtl/rx_data_pipe.sv
rtl/capture_fifo.sv
rtl/lane_averager.sv
rtl/correlator.sv
rtl/candidate_generator.sv
rtl/solve_mult.sv
rtl/solve_reciprocal.sv
rtl/solve_scale.sv
rtl/solve_bank.sv
rtl/solve_engine.sv
build/eco/src/rtl/best_tracker.sv
rtl/preset_handshake.sv
rtl/region_gate.sv
rtl/training_sequencer.sv
rtl/reg_port.sv
rtl/reg_block.sv
rtl/sarez_lto.sv
build/eco/src/model/sarez_model_pkg.sv
build/eco/src/tb/sarez_lto_reference.sv
build/eco/src/tb/sarez_lto_tb.sv
