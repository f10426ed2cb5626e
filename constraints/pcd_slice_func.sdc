set core_period 888
source [file join [file dirname [info script]] pcd_slice_clock.sdc]

# Functional mode: scan shift off and the root gate under its own enable
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test bypasses off
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] pcd_slice_ports.sdc]
