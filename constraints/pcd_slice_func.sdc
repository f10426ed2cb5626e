set core_period 888
source [file join [file dirname [info script]] pcd_slice_clock.sdc]

# Functional mode: scan shift off and the root gate under its own enable
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test bypasses off
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] pcd_slice_ports.sdc]

# Functional mode: scan_in is read and scan_out is used only while scan_en
# shifts, so their paths are timed in the shift mode at its 10 ns period.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
