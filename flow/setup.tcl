# Libraries, corners and parasitics shared by every OpenROAD stage
# THREADS pins the count, since runs repeat exactly only at a fixed count.
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set flow_dir [file dirname [info script]]
set constraints_dir [file normalize $flow_dir/../constraints]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set slice_dir [file dirname $out]/pcd_slice
set vts {L R SL}

# Corners
# CORNERS names the corners of the session: slow and fast for the stages,
# and a single one when a timing view is written.
set corner_names [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set corner_codes {slow SS fast FF typical TT}
source $platform/liberty_suppressions.tcl
suppress_message PPL 70
# The kit's FF and SS views of RVT XOR cells differ in their arcs.
suppress_message STA 1111
define_corners {*}$corner_names
foreach corner $corner_names {
  set code [dict get $corner_codes $corner]
  foreach vt $vts {
    foreach name [list AO_${vt}VT_${code}_nldm_211120.lib.gz INVBUF_${vt}VT_${code}_nldm_220122.lib.gz \
                    OA_${vt}VT_${code}_nldm_211120.lib.gz SIMPLE_${vt}VT_${code}_nldm_211120.lib.gz \
                    SEQ_${vt}VT_${code}_nldm_220123.lib] {
      read_liberty -corner $corner $nldm/asap7sc7p5t_$name
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty -corner $corner $nldm/$macro.lib
  }
  if {$level eq "pcd_top"} {
    read_liberty -corner $corner $slice_dir/pcd_slice_$corner.lib
  }
}

# Physical views
proc read_physical {} {
  global platform vts level slice_dir
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram_256x128.lef
  if {$level eq "pcd_top"} {
    read_lef $slice_dir/pcd_slice.lef
  }
}

# Cells the stages never add
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
proc apply_dont_use {} {
  global dont_use
  foreach pattern $dont_use {
    set_dont_use [get_lib_cells $pattern]
  }
}

# The kit's delay cells (HB1xp67 to HB4xp67) stay barred, as the
# platform's *xp* pattern bars them. An HB4xp67 gives about 34 ps of hold at
# FF but 147 ps at SS, about four times a buffer's ratio between the corners,
# and hold repair with them after the top's tree left sym_tvalid 129 ps
# short of setup at SS behind one such cell (a placement trial).

# Wire parasitics and routing layers
proc set_parasitics {} {
  global platform level
  # Clock wires keep the platform's estimate of 51 ohm/um. On the slice's
  # built tree it reads the registers' mean 4% later than M5's 19 ohm/um
  # (274.6 against 264.7 ps at SS), and with M5's the third pass's top read
  # 4% early against its routed tree (641.7 against 670.2 ps).
  source $platform/setRC.tcl
  if {$level eq "pcd_slice"} {
    set_routing_layers -signal M2-M6 -clock M4-M6
  } else {
    set_routing_layers -signal M2-M7 -clock M4-M7
  }
}

proc load_checkpoint {name} {
  global out
  read_db $out/$name.odb
  apply_dont_use
  set_parasitics
}

# Net names apart from instance names
# Verilog gives a module's nets and instances one name space, and a SPEF
# reader takes NAME:PIN for an instance's pin. The clock stages' repeaters
# and their nets drew numbers from one counter, and in slice run 10
# clock_repeater5051 named both, which stopped every sign-off check that
# reads the netlist, and the top's ECO read the extraction of the
# repeaters' nets as pins of the repeaters (STA-1652). Such a net takes a
# suffix.
proc separate_net_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  return $renamed
}

proc read_flow_constraints {} {
  global constraints_dir level
  read_sdc $constraints_dir/${level}_flow.sdc
  check_register_clocks
}

# Registers that no clock edge reaches
# OpenSTA passes no rising edge through an ICG whose enable is tied high, and
# its registers then drop out of every timing step without a message.
proc check_register_clocks {} {
  set missing {}
  foreach pin [all_registers -clock_pins] {
    foreach edge {rise fall} {
      if {[string match *INF* [get_property $pin arrival_max_$edge]]} {
        lappend missing [get_full_name $pin]
        break
      }
    }
  }
  if {[llength $missing]} {
    foreach pin [lrange $missing 0 9] {
      puts "Error: no clock edge reaches $pin"
    }
    puts "Error: [llength $missing] register clock pins have no clock edge"
    exit 1
  }
}

# Timing summary of a stage
proc report_stage {stage} {
  global out
  set file $out/$stage.timing.rpt
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count 20 -format end >> $file
  report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $file
  report_checks -path_delay min -digits 1 >> $file
  report_design_area >> $file
  puts "$stage:"
  report_wns
  report_tns
  report_worst_slack -min
}
