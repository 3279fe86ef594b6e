# Beid-QM top for writing its timing views to the chip

create_clock -name clk -period 1120 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Nothing else is set here. A driving cell on a clock would go into every arc of the view, and
# derates would be counted again in the chip's own timing.
