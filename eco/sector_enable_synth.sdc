# sector-enable synthesis, read after the functional constraints

# SECTOR_ENABLE is launched by axi_clk and reaches the crossing-number reference and the
# link-error registers of the clk domain. In the layout these new paths gain wire, and the
# axi_clk leaves there arrive about 70 ps after the clk leaves, neither of which the
# estimate of synthesis sees. Setup uncertainty from axi_clk to clk is raised by 250 ps
# for this synthesis alone, so that it builds a shallow cone for them.
set_clock_uncertainty -from axi_clk -to clk -setup 295
