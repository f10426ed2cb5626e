set core_period 10000
source [file join [file dirname [info script]] pcd_top_clock.sdc]

# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: reset synchronizers bypassed and slice gates held open
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] pcd_top_ports.sdc]
