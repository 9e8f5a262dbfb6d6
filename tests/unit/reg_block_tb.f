rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/reg_port.sv
rtl/reg_block.sv
tests/unit/reg_block_tb.sv
