--x-assign unique
--x-initial unique
sim/ICGx1_ASAP7_75t_R.sv
sim/fakeram7_2048x39.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_2048x39.sv
rtl/capture_fifo.sv
rtl/lane_averager.sv
tests/unit/lane_averager_tb.sv
