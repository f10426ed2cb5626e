# Bad input for the CI gate: the slice's flow constraints with no output
# delays on the core outputs. The ports are copied here without them, because
# unset_output_delay leaves the outputs counted as constrained by check_setup.
set core_period 888
source [file join [file dirname [info script]] .. .. constraints pcd_slice_clock.sdc]

# Port drive and load
set data_inputs [get_ports {rst_n clk_en res_* ctl_* cfg_* ld_* scan_in*}]
set test_inputs [get_ports {scan_en test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $data_inputs $test_inputs [get_ports clk]]
set_load 5 [all_outputs]

# Port budgets without the core outputs
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set residual_inputs [get_ports {res_*}]
set other_inputs [get_ports {rst_n clk_en ctl_* cfg_* ld_*}]
set_input_delay {*}$outside -max 550 $other_inputs
set_input_delay {*}$outside -max 450 $residual_inputs
set_input_delay {*}$outside -min -5 [concat $other_inputs $residual_inputs]

# Scan ports
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 5000 $scan_inputs
set_input_delay {*}$outside -min -25 $scan_inputs
set_output_delay {*}$outside -max 5000 $scan_outputs
set_output_delay {*}$outside -min -35 $scan_outputs

# Test inputs and scan paths as in the flow
set_input_delay {*}$outside -max 550 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_multicycle_path -setup 11 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 10 -from [get_ports {scan_en test_mode}]
set_max_delay 9768 -from [get_ports scan_in*]
set_max_delay 9768 -to [get_ports scan_out*]
