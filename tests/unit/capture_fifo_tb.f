--x-assign unique
--x-initial unique
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/capture_fifo.sv
tests/unit/capture_fifo_tb.sv
