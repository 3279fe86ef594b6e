# Beid-QM top: functional clocks and port budgets, shared by the flow and the func mode

set constraints [file dirname [info script]]

create_clock -name clk -period 1120 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

source [file join $constraints common.sdc]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# enqueue and its response (west)
set_input_delay {*}$clk_arrival -max 500 [get_ports {enq_valid* enq_dest* enq_queue* enq_eop* enq_bytes*}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {enq_valid* enq_dest* enq_queue* enq_eop* enq_bytes*}]
set_output_delay {*}$clk_arrival -max 500 [get_ports {enq_ready* enq_rsp_*}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {enq_ready* enq_rsp_*}]

# free pointers (north)
set_input_delay {*}$clk_arrival -max 500 [get_ports {free_valid* free_ptr*}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {free_valid* free_ptr*}]
set_output_delay {*}$clk_arrival -max 500 [get_ports free_ready*]
set_output_delay {*}$clk_arrival -min 0 [get_ports free_ready*]

# dequeue (east)
set_input_delay {*}$clk_arrival -max 450 [get_ports {deq_valid* deq_queue*}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {deq_valid* deq_queue*}]
set_output_delay {*}$clk_arrival -max 450 [get_ports deq_ready*]
set_output_delay {*}$clk_arrival -min 0 [get_ports deq_ready*]

# returned pointers (east), late because the buffer read controller is far
set_output_delay {*}$clk_arrival -max 560 [get_ports ret_*]
set_output_delay {*}$clk_arrival -min 0 [get_ports ret_*]

# register port (north, cfg_clk)
set_input_delay {*}$cfg_arrival -max 4000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$cfg_arrival -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$cfg_arrival -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {reg_ack reg_rdata*}]

# scan ports (south), 40% of their clock's period
set_input_delay {*}$clk_arrival -max 448 [get_ports $clk_scan_in]
set_input_delay {*}$clk_arrival -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_arrival -max 448 [get_ports $clk_scan_out]
set_output_delay {*}$clk_arrival -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$cfg_arrival -max 4000 [get_ports $cfg_scan_in]
set_input_delay {*}$cfg_arrival -min 0 [get_ports $cfg_scan_in]
set_output_delay {*}$cfg_arrival -max 4000 [get_ports $cfg_scan_out]
set_output_delay {*}$cfg_arrival -min 0 [get_ports $cfg_scan_out]

source [file join $constraints crossings.sdc]
