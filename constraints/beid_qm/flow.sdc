# Beid-QM top for synthesis and layout: functional clocks, scan_en left free

source [file join [file dirname [info script]] functional.sdc]

# scan_en stays free here, so that the clocks pass the clock gates and the shift paths behind them
# get hold repair. It is timed as a clk input with the scan ports' budget.
set_input_delay {*}$clk_arrival -max 448 [get_ports scan_en]
set_input_delay {*}$clk_arrival -min 0 [get_ports scan_en]

# scan_en is held low in the functional mode and switches only between shift and capture, with clk
# at 10 ns, so no path at 1120 ps depends on it. A single cycle here left 140 ps for the 230 um to
# the partitions' scan_en pins, behind their own 482 ps of setup. Its clk paths get five cycles
# instead: 5600 ps less the 448 ps input delay leave 5152 ps, inside the 6000 ps that shift gives
# after its 4000 ps input delay, so a layout that meets this also meets shift. Hold stays on the
# launch edge.
set_multicycle_path -setup 5 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 4 -from [get_ports scan_en] -to [get_clocks clk]

# scan_en changes only between shift and capture, with both clocks at 10 ns, so its paths to the
# cfg_clk flops and gates are bounded like a crossing rather than timed against clk edges 80 ps apart.
# The bound is the five clk cycles of the clk side. Once the tree is built, the input delay counts
# from the clk registers' mean arrival (about 500 ps at SS), which -ignore_clock_latency does not
# take off, so a one-cycle bound left 170 ps for the 280 um to the register port.
set_max_delay 5600 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks cfg_clk]
