# qm_partition for writing its timing views to the top

create_clock -name clk -period 1120 [get_ports clk]

# Nothing else is set here. A driving cell on clk would go into every arc of the view, derates
# would be counted again at the top, and the top's own modes hold scan_en, so the scan arcs stay in.
