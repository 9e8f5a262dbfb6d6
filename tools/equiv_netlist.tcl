# Netlist of a layout database for the equivalence proof

read_db $::env(EQUIV_DATABASE)

# Physical-only cells stay in, and are dropped from the proof's copy.
write_verilog $::env(EQUIV_VERILOG)
