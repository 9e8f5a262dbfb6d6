# Sign-off of sarez_lto release 1.2, release 1.1's layout with spare cells
# in its fill sites. It follows release 1.1's configuration, with its own
# layout, views and the comparison with release 1.1's final layout.

include = "signoff/sarez_lto.limits.toml"
design = "design.json"

# Time-outs times three. The constraint audit of func at SS, the longest
# step, took 51 minutes in the whole run on 9ad7431 (SIGNOFF OPEN) and had not
# ended after the default 60 minutes in a whole run from a clean checkout of
# 9fc397f, both at -j 8 on 15 cores.
patience = 3

[vars]
layout = "build/flow/results/asap7/sarez_lto/spares"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port drivers and loads, as the constraints give them
[[timing.port]]
name = "clk_*"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "lane_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "rx_data_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "reg_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Port budgets of the shift mode, the functional ones at the slower clock
[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "rx_data_in*"
modes = ["shift"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "rx_data_out*"
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan budgets, 30% of the shortest functional period and of the shift period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2128]
output_ns = [0.0, 0.2128]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# SRAMs
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Layout from the flow, or from a copy of its results given by -D layout=
[files]
synth = "build/synthesis/sarez_lto.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Only spare cells and their tie nets are added to release 1.1
[frozen]
start = "build/flow/results/asap7/sarez_lto/leakage/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare cells added in fill sites, inputs on their group's tie net and outputs open; the spare flops and clock gates have their clock pins tied, so they are no sinks of the clock trees and drive no logic"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_dsp_n", "rst_reg_n"]
reason = "outside resets, each sampled only by its domain's reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["lane[*].u_fifo.wr_gray*", "lane[*].u_fifo.rd_gray*"]
reason = "capture FIFO pointers, Gray coded, so one bit changes per write or read"

[[crossing]]
scheme = "qualified"
from = ["lane[*].u_fifo.storage*"]
reason = "a FIFO entry is read only after the write pointer that covers it has crossed, and stays unchanged until it is popped"

[[crossing]]
scheme = "synchroniser"
from = ["lane[*].u_fifo.overflow", "lane[*].u_avg.fifo_drain"]
reason = "FIFO overflow flag and drain request, levels"

[[crossing]]
scheme = "synchroniser"
from = ["lane[*].u_preset.core_req", "lane[*].u_preset.dsp_done"]
reason = "preset request and completion, four-phase levels"

[[crossing]]
scheme = "qualified"
from = ["lane[*].u_preset.core_taps"]
reason = "preset taps, held in core flops while the request is up and loaded into DSP flops on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg.u_port.xfer_req", "u_reg.xfer_ack"]
reason = "register access request and completion, four-phase levels"

[[crossing]]
scheme = "qualified"
from = ["u_reg.u_port.xfer_write", "u_reg.u_port.xfer_addr", "u_reg.u_port.xfer_wdata", "u_reg.xfer_rdata", "u_reg.xfer_error"]
reason = "register access and its result, held stable while the request or completion that qualifies them is up, except that in this release a core reset clears the result while the port may still be taking it"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.rst_out", "u_rst_dsp.rst_out"]
reason = "synchronized resets passed to the other side of a crossing, levels"

# Coverage exclusions
[[coverage.exclude]]
module = "best_tracker"
text = ["length <= list_length > MAX_LENGTH ? MAX_LENGTH : list_length;"]
reason = "the register block already turns LIST_LENGTH values of 2,048 and above into 2,048, so the length that reaches the tracker is never above MAX_LENGTH"

[[coverage.exclude]]
module = "candidate_generator"
text = ["length <= list_length > MAX_LENGTH ? MAX_LENGTH : list_length;"]
reason = "the register block already turns LIST_LENGTH values of 2,048 and above into 2,048, so the length that reaches the generator is never above MAX_LENGTH"

[[coverage.exclude]]
module = "solve_engine"
text = ["if (low_entry <= 5'd24) begin"]
reason = "the W words of a column stop below its M word, at most word 12, so the lower entry of a W word is at most 24"

[[coverage.exclude]]
module = "solve_engine"
text = ["if (low_entry < stage[7].col) begin"]
reason = "in a column's first round the W words lie below its M word, so their lower entry is always below the column and only the upper entry can reach it"

# Hand-off views, committed beside the ones that make views-spares builds.
# The timing models and constraints are on the parasitics that OpenROAD
# extracts. The abstract holds release 1.0's pins, shapes and obstructions,
# with the supply pins in another place in the file.
[[rebuilt]]
committed = "views/spares/sarez_lto.lef"
built = "build/views_spares/sarez_lto.lef"

[[rebuilt]]
committed = "views/spares/sarez_lto_ss.lib"
built = "build/views_spares/sarez_lto_ss.lib"

[[rebuilt]]
committed = "views/spares/sarez_lto_ff.lib"
built = "build/views_spares/sarez_lto_ff.lib"

[[rebuilt]]
committed = "views/spares/sarez_lto_func.sdc"
built = "build/views_spares/sarez_lto_func.sdc"

[[rebuilt]]
committed = "views/spares/sarez_lto_shift.sdc"
built = "build/views_spares/sarez_lto_shift.sdc"

[[rebuilt]]
committed = "views/spares/sarez_lto_spares.csv"
built = "build/spare_report/layout/spares.csv"
