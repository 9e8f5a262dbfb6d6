rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/preset_handshake.sv
tests/unit/preset_handshake_tb.sv
