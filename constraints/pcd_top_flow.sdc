# Implementation constraints: the functional clocks with scan_en and test_mode
# left free, so that placement repairs the shift paths' hold too.
set core_period 888
source [file join [file dirname [info script]] pcd_top_clock.sdc]
source [file join [file dirname [info script]] pcd_top_ports.sdc]

set_input_delay {*}$core_outside -max 355 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]

# scan_en switches only with the 100 MHz scan clock and test_mode only
# between tests, so their paths get the shift period in the flow. The bound
# is a maximum delay, because the core-to-APB crossing bound would otherwise
# take scan_en's paths to the APB scan flops' SE pins, which sign-off holds
# by case analysis. Hold keeps its check at the launch edge, so placement
# repairs it.
set_max_delay 9768 -from [get_ports {scan_en test_mode}]

# The scan ports carry data only while scan_en shifts, so the flow gives
# their paths the shift period and keeps their hold check.
set_max_delay 9768 -from [get_ports scan_in*]
set_max_delay 9768 -to [get_ports scan_out*]
