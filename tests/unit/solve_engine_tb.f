model/sarez_model_pkg.sv
sim/fakeram7_128x64.sv
rtl/sram_128x64.sv
rtl/solve_mult.sv
rtl/solve_bank.sv
rtl/solve_reciprocal.sv
rtl/solve_scale.sv
rtl/solve_engine.sv
tests/unit/solve_engine_tb.sv
