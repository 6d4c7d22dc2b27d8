# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# TEST CONTROL
# scan_en is left free. It is the SE pin of every clock gate as well as of every scan flop, and with SE held at 1
# OpenSTA passes no clock through a gate, which would leave every gated flop without a check. Free, the mode times the
# scan paths, the capture paths and scan_en itself at the shift clock.

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they carry the wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SCAN PORTS, SOUTH
# The tester drives and strobes the chains with 30% of the shift period on each side
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester holds them during shift, so they get the same 30% budget as the scan ports
set func_in [get_ports {tl_hdr_valid tl_hdr_data[*] tl_dat_valid tl_dat_data[*] tl_dat_last fab_req_ready fab_own_ready fab_ack_valid fab_ack_id[*] cfg_in_valid cfg_in_sop cfg_in_data[*] cfg_id[*]}]
set func_out [get_ports {tl_hdr_ready tl_dat_ready fab_req_valid fab_req_hdr[*] fab_req_data[*] fab_req_be[*] fab_req_last fab_own_valid fab_own_addr[*] fab_own_id[*] cfg_out_valid cfg_out_sop cfg_out_data[*]}]
set_input_delay {*}$outside -max 3000 $func_in
set_input_delay {*}$outside -min 0 $func_in
set_output_delay {*}$outside -max 3000 $func_out
set_output_delay {*}$outside -min 0 $func_out

# RESETS
# rst_n and cfg_rst_n are asynchronous and reach only their synchronizers and the port-gate clears.
# Their wiring is bounded to one functional period, as in functional mode, with clock latency left
# out because the edge comes from outside.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# A hold check means nothing for an edge with no clock of its own, so only the bound above applies
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
