# Beid-QM top for writing its timing views to the chip

create_clock -name clk -period 1120 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# on-chip variation, as in common.sdc
# The model writer applies these to the setup and hold arcs at the inputs only. The clock to output
# arcs and the clock tree paths stay at their nominal delays, which the chip derates itself.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Nothing else is set here. A driving cell on a clock would go into every arc of the view.
