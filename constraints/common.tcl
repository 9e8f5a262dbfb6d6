# Constraints common to both modes

# Clocks are ideal until the flow has built the tree.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
foreach clock {clk_core clk_dsp clk_reg} {
    set period($clock) [get_property [get_clocks $clock] period]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so their delays get twice the derate of
# the cells, which have a slow and a fast view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# Port groups
set lane_inputs [get_ports {lane_sample_valid[*] lane_sample[*] lane_phase[*] lane_preset_ack[*]}]
set lane_outputs [get_ports {lane_preset_req[*] lane_preset_taps[*]}]
set bus_inputs [get_ports {rx_data_in[*]}]
set bus_outputs [get_ports {rx_data_out[*]}]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_error}]
set clock_inputs [get_ports {clk_core clk_dsp clk_reg}]
set reset_inputs [get_ports {rst_core_n rst_dsp_n rst_reg_n}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Drivers
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $lane_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $bus_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $reg_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $reset_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs

# Loads
# The octal and the PCS abut the block, so their pins are close. The host's
# register port and the scan ports are wired across the die.
set_load 2.0 $clock_inputs
set_load 3.0 $lane_inputs
set_load 3.0 $lane_outputs
set_load 3.0 $bus_inputs
set_load 3.0 $bus_outputs
set_load 10.0 $reg_inputs
set_load 10.0 $reg_outputs
set_load 10.0 $reset_inputs
set_load 10.0 $scan_inputs
set_load 10.0 $scan_outputs

# Port budgets count from the mean clock arrival at the registers once the
# tree is built, so the loads above must already be set.
source /opt/signoff/sdc.tcl
set outside(clk_core) [at_mean_arrival clk_core]
set outside(clk_dsp) [at_mean_arrival clk_dsp]
set outside(clk_reg) [at_mean_arrival clk_reg]

# Lane ports
set_input_delay {*}$outside(clk_dsp) -max 300.0 $lane_inputs
set_input_delay {*}$outside(clk_dsp) -min 0.0 $lane_inputs
set_output_delay {*}$outside(clk_dsp) -max 300.0 $lane_outputs
set_output_delay {*}$outside(clk_dsp) -min 0.0 $lane_outputs

# RX data bus
set_input_delay {*}$outside(clk_dsp) -max 340.0 $bus_inputs
set_input_delay {*}$outside(clk_dsp) -min 0.0 $bus_inputs
set_output_delay {*}$outside(clk_dsp) -max 375.0 $bus_outputs
set_output_delay {*}$outside(clk_dsp) -min 0.0 $bus_outputs

# Register port
set_input_delay {*}$outside(clk_reg) -max 2000.0 $reg_inputs
set_input_delay {*}$outside(clk_reg) -min 0.0 $reg_inputs
set_output_delay {*}$outside(clk_reg) -max 2000.0 $reg_outputs
set_output_delay {*}$outside(clk_reg) -min 0.0 $reg_outputs

# Scan chains
# Each chain's ports are timed on the clock of its own domain, with the
# mode's scan budget outside the block.
source constraints/scan_chains.tcl
dict for {clock chains} $scan_chains {
    foreach chain $chains {
        set_input_delay {*}$outside($clock) -max $scan_budget [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside($clock) -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside($clock) -max $scan_budget [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside($clock) -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
}

# Resets
# Each reset port is asynchronous to every clock. Its input delay only gives
# the path a start, and the bound below stands in for a clocked budget.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_dsp 0.0 [get_ports rst_dsp_n]
set_input_delay -clock clk_reg 0.0 [get_ports rst_reg_n]

# rst_core_n feeds only the first flop of u_rst_core, which samples it, so it
# needs one period of clk_core to get there and has no hold check.
set_max_delay -ignore_clock_latency $period(clk_core) -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# rst_dsp_n feeds only the first flop of u_rst_dsp.
set_max_delay -ignore_clock_latency $period(clk_dsp) -from [get_ports rst_dsp_n]
set_false_path -hold -from [get_ports rst_dsp_n]

# rst_reg_n feeds only the first flop of u_rst_reg.
set_max_delay -ignore_clock_latency $period(clk_reg) -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# Crossings between clk_core and clk_dsp
# The capture FIFOs, the preset handshakes and the paired resets cross
# through sync_bit, so the clocks are asynchronous. Each path is bounded to
# the shorter period, so that a Gray pointer changes by at most one bit
# between two edges of either clock and held data settles before the
# synchronized control that qualifies it.
set_max_delay -ignore_clock_latency [expr {min($period(clk_core), $period(clk_dsp))}] -from [get_clocks clk_dsp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_core]

# The same bound in the other direction, for read pointers, preset requests
# and the held taps.
set_max_delay -ignore_clock_latency [expr {min($period(clk_core), $period(clk_dsp))}] -from [get_clocks clk_core] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dsp]

# Crossings between clk_reg and clk_core
# The register port's request and completion cross through sync_bit, with
# address and data held stable, bounded like the FIFO crossings.
set_max_delay -ignore_clock_latency [expr {min($period(clk_core), $period(clk_reg))}] -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The same bound for completions, read data and the synchronized core reset.
set_max_delay -ignore_clock_latency [expr {min($period(clk_core), $period(clk_reg))}] -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
