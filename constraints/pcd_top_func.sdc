set core_period 888
source [file join [file dirname [info script]] pcd_top_clock.sdc]

# Functional mode: scan shift off and the clock gates under their enables
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizers in use and slice gates under their enables
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] pcd_top_ports.sdc]
