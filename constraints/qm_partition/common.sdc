# qm_partition: parts shared by every mode, read after the clock is created

# clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The link RAM macros have a typical view only, which the slow and fast corners reuse, so their own
# delays get 10% each way in place of the 5% above.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# The top's repeaters drive every input, and the first repeater after each output stands within
# about 50 um of its pin (10 fF of M5 with the repeater's input).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]
