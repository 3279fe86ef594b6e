# Beid-QM top: parts shared by every mode, read after the clocks are created

# clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The counter macros have a typical view only, which the slow and fast corners reuse, so their own
# delays get 10% each way in place of the 5% above.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# drivers and loads, clocks and resets included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# scan ports by clock: chain 19 shifts on cfg_clk, chains 0 to 18 on clk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set cfg_scan_in {scan_in[19]}
set cfg_scan_out {scan_out[19]}
