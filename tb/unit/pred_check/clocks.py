ctx.addClock("clk_core", 135)
ctx.addClock("clk_tx", 166)
