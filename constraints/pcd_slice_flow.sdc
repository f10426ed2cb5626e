# Implementation constraints: the functional clock with scan_en and test_mode
# left free, so that placement repairs the shift paths' hold too.
set core_period 888
source [file join [file dirname [info script]] pcd_slice_clock.sdc]
source [file join [file dirname [info script]] pcd_slice_ports.sdc]

set_input_delay {*}$outside -max 550 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# scan_en switches only with the 100 MHz scan clock and test_mode only
# between tests, so their paths get the shift period in the flow.
set_multicycle_path -setup 11 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 10 -from [get_ports {scan_en test_mode}]

# The scan ports carry data only while scan_en shifts, so the flow gives
# their paths the shift period and keeps their hold check.
set_max_delay 9768 -from [get_ports scan_in*]
set_max_delay 9768 -to [get_ports scan_out*]
