# Flat timing of pcd_top with its four slices, one mode and one corner a session
set top_netlist $::env(FLAT_TOP)
set slice_netlist $::env(FLAT_SLICE)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)
set out $::env(FLAT_OUT)
set constraints_dir [file normalize [file dirname [info script]]/../constraints]

# Libraries of the corner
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
read_liberty $nldm/fakeram_256x128.lib

# Both levels, the slices linked as netlists
read_verilog $slice_netlist
read_verilog $top_netlist
link_design pcd_top
set slices [get_cells u_slice*]
if {[llength $slices] != 4} { error "FLAT: expected four slice instances, found [llength $slices]" }

# Parasitics
# The SPEF is read again after the constraints, because set_load in them
# is not seen until it is.
proc read_parasitics {} {
  global top_spef slice_spef slices
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
}
if {$top_spef ne ""} {
  set ::clock_tree_built 1
  read_parasitics
  puts "FLAT clocks propagated, parasitics from SPEF"
} else {
  puts "FLAT clocks ideal, no parasitics"
}
read_sdc $constraints_dir/pcd_top_$mode.sdc
if {$top_spef ne ""} {
  set_propagated_clock [all_clocks]
  read_parasitics
}

# Registers that no clock edge reaches, such as those behind a clock gate
# with its enable tied high, would drop out of the report unseen.
set unclocked 0
foreach pin [all_registers -clock_pins] {
  foreach edge {rise fall} {
    if {[string match *INF* [get_property $pin arrival_max_$edge]]} {
      if {[incr unclocked] <= 10} { puts "FLAT FAIL: no clock edge reaches [get_full_name $pin]" }
      break
    }
  }
}
if {$unclocked} {
  puts "FLAT FAIL: $unclocked register clock pins have no clock edge"
  exit 1
}

# Paths that cross a slice boundary
set boundary {}
foreach pin [get_pins -of_objects $slices] {
  if {![string match */clk [get_full_name $pin]]} { lappend boundary $pin }
}

# Worst setup and hold, overall and across the boundary
set summary [open $out.txt w]
set report $out.rpt
file delete $report
foreach check {setup hold} {
  set delay [dict get {setup max hold min} $check]
  foreach scope {all boundary} {
    set through [expr {$scope eq "all" ? {} : [list -through $boundary]}]
    set paths [find_timing_paths -path_delay $delay {*}$through -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "FLAT $mode $corner $check $scope: no path"
      continue
    }
    set worst [lindex $paths 0]
    set slack [expr {[$worst slack] * 1e12}]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    set line [format "FLAT %s %s %s %s %.1f ps from %s to %s" $mode $corner $check $scope $slack $start $end]
    puts $line
    puts $summary $line
    report_checks -path_delay $delay {*}$through -format full_clock_expanded -digits 1 >> $report
  }
}
close $summary

# Worst slack through each port group of the slice boundary, for the table
# of port budgets
set groups [dict create \
  inputs {ctl_* cfg_* ld_* rst_n clk_en} \
  residuals {res_*} \
  outputs {psum_* sign_*} \
  scan_in {scan_in*} \
  scan_out {scan_out*}]
set file [open $out.groups.txt w]
dict for {group patterns} $groups {
  set pins {}
  foreach slice $slices {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet [get_full_name $slice]/$pattern]
    }
  }
  if {![llength $pins]} { error "FLAT FAIL: no slice pins in group $group" }
  foreach check {setup hold} {
    set delay [dict get {setup max hold min} $check]
    set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts $file "FLAT GROUP $mode $corner $check $group none"
      continue
    }
    puts $file [format "FLAT GROUP %s %s %s %s %.1f ps" $mode $corner $check $group [expr {[[lindex $paths 0] slack] * 1e12}]]
  }
}
close $file
