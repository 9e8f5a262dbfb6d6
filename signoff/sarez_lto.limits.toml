# Sarez-LTO sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 83,000
cells = 166000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# SRAM power assumed for IR drop
[power]
macro_mw.fakeram7_2048x39 = 2.5
macro_mw.fakeram7_128x64 = 0.9

# Functional clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.7092
uncertainty_ns = [0.008, 0.0213]

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.7529
uncertainty_ns = [0.008, 0.0226]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets in functional mode
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "rx_data_in*"
modes = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "rx_data_out*"
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Throughput: an engine finishes a candidate in at most 1,024 core cycles.
# Trial synthesis set the engine count to one, so a 48-entry list is bounded
# by 48 candidates of 1,024 cycles and the list's fill.
[[goal]]
figure = "bench_candidate_cycles"
max = 1024

[[goal]]
figure = "bench_list_cycles"
max = 49200

# Outline: about twice as wide as tall, from 62% starting utilization of the
# trial netlist (502.96 x 246.24 um die), with room for the last RTL changes
# before the outline is frozen
[[goal]]
figure = "die_area_um2"
max = 126500

[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1
