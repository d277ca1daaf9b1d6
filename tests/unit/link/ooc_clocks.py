# Out-of-context clock targets: a third above each clock
ctx.addClock("clk_link_rx", 167)
ctx.addClock("clk_link_tx", 167)
ctx.addClock("clk_core", 100)
