# qm_partition for writing its timing views to the top

create_clock -name clk -period 1120 [get_ports clk]

# on-chip variation, as in common.sdc
# The model writer applies these to the setup and hold arcs at the inputs only. The clock to output
# arcs and the clock tree paths stay at their nominal delays, which the top derates itself. Without
# them the hold arcs read the partition's tree and input paths without OCV, 8 to 12 ps early at FF.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Nothing else is set here. A driving cell on clk would go into every arc of the view, and the
# top's own modes hold scan_en, so the scan arcs stay in.
