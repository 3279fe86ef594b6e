# qm_partition: functional clock and port budgets, shared by the flow and the func mode

set constraints [file dirname [info script]]

create_clock -name clk -period 1120 [get_ports clk]

source [file join $constraints common.sdc]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

# Every port has a register on each side of the boundary: one at the top's spine and one inside.
# Of the 1,085 ps that the setup uncertainty leaves, the top gets 600 ps for its register, the
# spine wire and the pin. It uses about 270 ps at SS: 86 ps clock to output of a scan flop and up
# to 210 um of M5 to the far partition, repeated at about 90 ps per 100 um. The partition gets
# 485 ps for pin to register and its setup, or register to pin, and uses about 110 ps with the
# register near its pin. Both keep about twice their estimate, which also covers 50 ps of skew
# between the top's registers and the partition's.
set boundary_inputs [get_ports {rst_n enq_* free_* deq_* flush_req_* cfg_valid cfg_we cfg_addr* cfg_wdata*}]
set boundary_outputs [get_ports {rsp_* ret_* flush_valid flush_forced flush_queue* flush_enq_* flush_drop_* cfg_rvalid cfg_rdata* idle}]
set_input_delay {*}$clk_arrival -max 600 $boundary_inputs
set_input_delay {*}$clk_arrival -min 0 $boundary_inputs
set_output_delay {*}$clk_arrival -max 600 $boundary_outputs
set_output_delay {*}$clk_arrival -min 0 $boundary_outputs

# scan ports, 40% of the period as at the top
set_input_delay {*}$clk_arrival -max 448 [get_ports scan_in*]
set_input_delay {*}$clk_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_arrival -max 448 [get_ports scan_out*]
set_output_delay {*}$clk_arrival -min 0 [get_ports scan_out*]
