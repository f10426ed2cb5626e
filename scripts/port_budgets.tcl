# Worst slack of each slice port group with the slice alone, one mode and one corner a session
set netlist $::env(BUDGET_SLICE)
set spef $::env(BUDGET_SPEF)
set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set out $::env(BUDGET_OUT)
set constraints_dir [file normalize [file dirname [info script]]/../constraints]

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set code [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${code}_nldm_211120.lib.gz INVBUF_${vt}VT_${code}_nldm_220122.lib.gz \
                  OA_${vt}VT_${code}_nldm_211120.lib.gz SIMPLE_${vt}VT_${code}_nldm_211120.lib.gz \
                  SEQ_${vt}VT_${code}_nldm_220123.lib] {
    read_liberty $nldm/asap7sc7p5t_$name
  }
}
read_liberty $nldm/fakeram_256x64.lib
read_verilog $netlist
link_design pcd_slice

# The SPEF is read again after the constraints, which set the port loads.
set ::clock_tree_built 1
read_spef $spef
read_sdc $constraints_dir/pcd_slice_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

set groups [dict create \
  inputs {ctl_* cfg_* ld_* rst_n clk_en} \
  residuals {res_*} \
  outputs {psum_* sign_*} \
  scan_in {scan_in*} \
  scan_out {scan_out*}]
set file [open $out w]
dict for {group patterns} $groups {
  set ports [get_ports $patterns]
  set side [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
  foreach check {setup hold} {
    set delay [dict get {setup max hold min} $check]
    set paths [find_timing_paths -path_delay $delay $side $ports -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts $file "SLICE GROUP $mode $corner $check $group none"
      continue
    }
    puts $file [format "SLICE GROUP %s %s %s %s %.1f ps" $mode $corner $check $group [expr {[[lindex $paths 0] slack] * 1e12}]]
  }
}
close $file
