# Beid-QM top, scan sign-off mode: shift and capture with both clocks at 10 ns

set constraints [file dirname [info script]]

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

source [file join $constraints common.sdc]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# clk ports
# scan_en is timed as a clk input, not held high, so that its fan-out to every scan flop, clock gate
# and partition pin and its fall from shift to capture are checked at the shift clock. Its cfg_clk
# endpoints are timed against cfg_clk edges, which run in phase with clk at 10 ns in this mode.
set clk_inputs [get_ports [concat {enq_valid* enq_dest* enq_queue* enq_eop* enq_bytes* free_valid* free_ptr* deq_valid* deq_queue* scan_en} $clk_scan_in]]
set clk_outputs [get_ports [concat {enq_ready* enq_rsp_* free_ready* deq_ready* ret_*} $clk_scan_out]]
set_input_delay {*}$clk_arrival -max 4000 $clk_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_inputs
set_output_delay {*}$clk_arrival -max 4000 $clk_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_outputs

# cfg_clk ports
set cfg_inputs [get_ports [concat {reg_req reg_we reg_addr* reg_wdata*} $cfg_scan_in]]
set cfg_outputs [get_ports [concat {reg_ack reg_rdata*} $cfg_scan_out]]
set_input_delay {*}$cfg_arrival -max 4000 $cfg_inputs
set_input_delay {*}$cfg_arrival -min 0 $cfg_inputs
set_output_delay {*}$cfg_arrival -max 4000 $cfg_outputs
set_output_delay {*}$cfg_arrival -min 0 $cfg_outputs

source [file join $constraints crossings.sdc]
