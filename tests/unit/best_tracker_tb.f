sim/fakeram7_2048x39.sv
rtl/sram_2048x39.sv
rtl/candidate_generator.sv
rtl/best_tracker.sv
tests/unit/best_tracker_tb.sv
