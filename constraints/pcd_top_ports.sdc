# Port drive and load
# The timing views are written without drivers, because write_timing_model
# would add a driver's delay to every arc of the view.
if {![info exists ::pcd_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Resets
# Both resets are asynchronous at their pins and enter two-flop
# synchronizers, so they are bounded to one core cycle without a hold check.
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
# The synchronizers take the resets at any time.
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# Stream and scan port budgets against the core clock's mean arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 355 [get_ports {sym_tvalid sym_tdata* sym_tuser*}]
set_output_delay {*}$core_outside -max 355 [get_ports sym_tready]
set_input_delay {*}$core_outside -max 445 [get_ports {chl_tvalid chl_tdata* chl_tuser* sgn_tready}]
set_output_delay {*}$core_outside -max 445 [get_ports {chl_tready sgn_tvalid sgn_tdata*}]
# Scan bits 0 to 46 shift core chains and bit 47 the APB chain. Every scan
# port takes 4.5 ns of the 10 ns shift period outside, as APB does.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 47} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core_outside -max 4500 $core_scan_in
set_output_delay {*}$core_outside -max 4500 $core_scan_out
set core_inputs [get_ports {sym_tvalid sym_tdata* sym_tuser* chl_tvalid chl_tdata* chl_tuser* sgn_tready}]
set_input_delay {*}$core_outside -min 0 [concat $core_inputs $core_scan_in]
set_output_delay {*}$core_outside -min 0 [concat [get_ports {sym_tready chl_tready sgn_tvalid sgn_tdata*}] $core_scan_out]

# APB and its own scan chain against the APB clock
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_input_delay {*}$apb_outside -max 4500 [get_ports {scan_in[47]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$apb_outside -max 4500 [get_ports {scan_out[47]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[47]}]
