set core_period 10000
source [file join [file dirname [info script]] pcd_slice_clock.sdc]

# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the root gate is held open and the test bypasses are on
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] pcd_slice_ports.sdc]
