# nextpnr pre-pack script: spill_buffer clock targets, a third above nominal
ctx.addClock("clk_sdram", 178)
ctx.addClock("clk_core", 107)
ctx.addClock("clk_tx", 167)
