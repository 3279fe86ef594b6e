# qm_partition, scan sign-off mode: shift and capture with clk at 10 ns

set constraints [file dirname [info script]]

create_clock -name clk -period 10000 [get_ports clk]

source [file join $constraints common.sdc]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

# The top's shift budget of 4 ns at its own pins, plus up to 1 ns across the top to this pin.
# scan_en is timed here as the input it is, not held high, so that its fan-out to every scan flop
# and clock gate and its fall from shift to capture are checked at the shift clock. Capture paths
# are then timed at 10 ns as well.
set shift_inputs [get_ports {rst_n enq_* free_* deq_* flush_req_* cfg_valid cfg_we cfg_addr* cfg_wdata* scan_in* scan_en}]
set shift_outputs [get_ports {rsp_* ret_* flush_valid flush_forced flush_queue* flush_enq_* flush_drop_* cfg_rvalid cfg_rdata* idle scan_out*}]
set_input_delay {*}$clk_arrival -max 5000 $shift_inputs
set_input_delay {*}$clk_arrival -min 0 $shift_inputs
set_output_delay {*}$clk_arrival -max 5000 $shift_outputs
set_output_delay {*}$clk_arrival -min 0 $shift_outputs
