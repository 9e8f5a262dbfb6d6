# Clock domain of each scan chain, by the index of its scan_in and scan_out bit

# Chains are shared out by flop count (about 29,900 on clk_core, 5,970 on
# clk_dsp and 96 on clk_reg at the first synthesis), so that the longest
# chain stays near 1,200 flops.
set scan_chains {
    clk_reg  {0}
    clk_dsp  {1 2 3 4 5}
    clk_core {6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31}
}
