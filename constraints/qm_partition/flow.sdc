# qm_partition for synthesis and layout: functional clock, scan_en left free

source [file join [file dirname [info script]] functional.sdc]

# scan_en stays free here, so that the clock passes the clock gates and the shift paths behind them
# get hold repair. It is timed as an input with the scan ports' budget.
set_input_delay {*}$clk_arrival -max 448 [get_ports scan_en]
set_input_delay {*}$clk_arrival -min 0 [get_ports scan_en]
