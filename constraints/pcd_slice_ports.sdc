# Port drive and load
# The timing views are written without drivers, because write_timing_model
# would add a driver's delay to every arc of the view (25 ps on the clock).
set data_inputs [get_ports {rst_n clk_en res_* ctl_* cfg_* ld_* scan_in*}]
set test_inputs [get_ports {scan_en test_mode}]
if {![info exists ::pcd_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $data_inputs $test_inputs [get_ports clk]]
}
set_load 5 [all_outputs]

# Port budgets
# Of the 888 ps cycle, an input gives 550 ps to the top (its port register
# and the spine wire) and keeps 311 ps for the slice's input buffer, wire and
# first register. The residual inputs give the top 450 ps and keep 411 ps:
# res_valid and res_context are the enable of the residual registers' clock
# gate, which clocks ahead of its registers by its own subtree, and res_data
# goes to the same registers, whose hold delay at the fast corner is paid
# again at the slow one. The top drives them from the hub's residual
# registers beside the spine. An output keeps 361 ps for the slice's register
# and wire to its pin and gives 500 ps to the top's wire and register.
# The minimum delays are negative because the top's registers may clock up
# to 15 ps before or after the slice's and their clock path beyond the die
# centre is derated apart from the slice's.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set residual_inputs [get_ports {res_*}]
set other_inputs [get_ports {rst_n clk_en ctl_* cfg_* ld_*}]
set core_outputs [get_ports {psum_* sign_*}]
set_input_delay {*}$outside -max 550 $other_inputs
set_input_delay {*}$outside -max 450 $residual_inputs
set_input_delay {*}$outside -min -5 [concat $other_inputs $residual_inputs]
set_output_delay {*}$outside -max 500 $core_outputs
set_output_delay {*}$outside -min -45 $core_outputs

# Scan ports, against the 10 ns shift period
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 5000 $scan_inputs
set_input_delay {*}$outside -min -25 $scan_inputs
set_output_delay {*}$outside -max 5000 $scan_outputs
set_output_delay {*}$outside -min -35 $scan_outputs
