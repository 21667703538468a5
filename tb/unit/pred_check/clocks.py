ctx.addClock("clk_core", 133)
ctx.addClock("clk_tx", 166)
