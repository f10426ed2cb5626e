# Bad input for the CI gate: the slice's flow constraints and one more that
# names a port the slice does not have
source [file join [file dirname [info script]] .. .. constraints pcd_slice_flow.sdc]
set_input_delay -clock core_clk -max 550 [get_ports ld_strobe]
