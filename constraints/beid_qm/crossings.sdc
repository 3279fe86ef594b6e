# Beid-QM top: paths between clk, cfg_clk and the reset pins

# The crossings between the clocks end on the D pins of their flops. The shift mode times scan_en
# as a clk input into the same flops' SE pins, and a one-cycle bound from clk there would ask a
# 4 ns input to arrive within 1.12 ns.

# rst_n is asynchronous at its pin and reaches only the clk reset synchronizer. One clk period
# bounds the wire, and hold means nothing for an asynchronous edge.
set_max_delay 1120 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells *u_clk_reset*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells *u_clk_reset*]

# cfg_rst_n is asynchronous at its pin and reaches only the cfg_clk reset synchronizer, bounded
# like rst_n.
set_max_delay 1120 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_cells *u_cfg_reset*]
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_cells *u_cfg_reset*]

# The register port's request level enters a two-flop synchronizer in clk. One clk period bounds
# the wire so that the first stage sees the level settle within a cycle.
set_max_delay 1120 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_pins {*u_req_sync*/D}]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_pins {*u_req_sync*/D}]

# The held direction, address and write data are stable from before the request rises until the
# acknowledge is seen, and clk loads them only after the synchronized request. Bounded to one clk
# period, they settle at least a cycle before that load.
set_max_delay 1120 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_pins {*u_reg_port*access_we*/D *u_reg_port*access_addr*/D *u_reg_port*access_wdata*/D}]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_pins {*u_reg_port*access_we*/D *u_reg_port*access_addr*/D *u_reg_port*access_wdata*/D}]

# The acknowledge level enters a two-flop synchronizer in cfg_clk, bounded like the request.
set_max_delay 1120 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {*u_ack_sync*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {*u_ack_sync*/D}]

# The held read word changes at the clk edge that raises the acknowledge, and cfg_clk loads it only
# after the synchronized acknowledge, two cfg_clk periods later at least.
set_max_delay 1120 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {*u_reg_port*reg_rdata*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {*u_reg_port*reg_rdata*/D}]
