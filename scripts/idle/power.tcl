# Power of pcd_top with its slices at the typical corner, under one run's activity
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
                  OA_${vt}VT_TT_nldm_211120.lib.gz SIMPLE_${vt}VT_TT_nldm_211120.lib.gz \
                  SEQ_${vt}VT_TT_nldm_220123.lib] {
    read_liberty $nldm/asap7sc7p5t_$name
  }
}
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeram_256x128.lib

read_verilog $::env(IDLE_SLICE)
read_verilog $::env(IDLE_TOP)
link_design pcd_top
read_sdc [file dirname [info script]]/../../constraints/pcd_top_func.sdc
if {$::env(IDLE_TOP_SPEF) ne ""} {
  read_spef $::env(IDLE_TOP_SPEF)
  foreach slice [get_cells u_slice*] {
    read_spef -path [get_full_name $slice] $::env(IDLE_SLICE_SPEF)
  }
}

# Activity per core cycle, from the RTL dump
proc pin_activity {name activity duty} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { error "IDLE: no pin $name" }
  set_power_activity -pins $pin -activity $activity -duty $duty -clock core_clk
}
proc port_activity {name activity duty} {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} { error "IDLE: no port $name" }
  set_power_activity -input_ports $port -activity $activity -duty $duty -clock core_clk
}
source $::env(IDLE_ACTIVITY)

report_power -digits 6
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
puts "IDLE macros [llength $macros]"
report_power -instances $macros -digits 6
