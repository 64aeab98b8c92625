# Functional constraints with a late clock source

# Delay core_clk by 700 ps at its source, which no tree can hide, so every
# register of both levels and the MAC lie beyond the insertion limit.
source constraints/zofingen_txd.func.sdc
set_clock_latency -source 700 [get_clocks core_clk]
