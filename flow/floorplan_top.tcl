# Top floorplan: four slices around the spine, queue SRAMs, stream pins
source [file dirname [info script]]/setup.tcl
read_physical
read_verilog $out/synth.v
link_design pcd_top
apply_dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.270

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Outline from the slice
# The slices fill the corners, and their port edges face a 40 um spine. The
# channel between the north and south slices is 10 um.
set slice_master [$db findMaster pcd_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set spine 40.0
set channel 10.0
set margin 0.54
set core_width [snap [expr {2 * $slice_width + $spine}] $site_width]
set core_height [snap [expr {2 * $slice_height + $channel}] $row_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: slice %.3f x %.3f um, core %.3f x %.3f um, die %.3f x %.3f um" \
  $slice_width $slice_height $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Slices
# Mirroring keeps each slice's hub end on the die's horizontal centre line
# and its port edge on the spine.
# The slices' pins are one wire wide on their M6 tracks (0.016 um plus a
# multiple of 0.064 um, as at the top), so each slice stands where its pins
# meet the top's tracks: a north slice at a multiple of 0.064 um, and a
# mirrored south slice where its y plus its height is 0.032 um past one.
set west $margin
set east [expr {$margin + $core_width - $slice_width}]
set m6_pitch [expr {round(0.064 * $dbu)}]
set margin_dbu [expr {round($margin * $dbu)}]
set height_dbu [$slice_master getHeight]
set north_dbu [expr {round(($margin + $core_height) * $dbu) - $height_dbu}]
set north [expr {($north_dbu / $m6_pitch) * $m6_pitch / double($dbu)}]
set south [expr {($margin_dbu + (($m6_pitch / 2 - $margin_dbu - $height_dbu) % $m6_pitch)) / double($dbu)}]
set slice_places [dict create \
  u_slice0 [list $west $north R0] \
  u_slice1 [list $east $north MY] \
  u_slice2 [list $west $south MX] \
  u_slice3 [list $east $south R180]]
set slices [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "pcd_slice" ? [$inst getName] : [continue]}
}]]
if {$slices ne [lsort [dict keys $slice_places]]} {
  error "floorplan: the slices are '$slices'"
}
dict for {name place} $slice_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Queue SRAMs
# The symbol queue stands at the north end of the spine, where the symbols
# enter, and the sign queue at the south end, where the signs leave. That
# leaves the spine's middle to the hub, beside the slices' partial-sum and
# residual pins, which lie on the slices' hub ends (within 68 um of the
# centre line). Each SRAM keeps the spine's centre line, so that lanes of
# 11.6 um stay on both sides for the channel-load and control pins.
set spine_west [expr {$margin + $slice_width}]
set spine_east [expr {$spine_west + $spine}]
set core_top [expr {$margin + $core_height}]
set queue_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [$inst getName]
  set ram_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set ram_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [snap [expr {$spine_west + ($spine - $ram_width) / 2}] $site_width]
  # The y is a multiple of the M4 pitch, which puts the SRAM's M4 pins on
  # the M4 tracks (as in the slice), and leaves a row for the taps at the
  # core's edge.
  if {[string match *symbol* $name]} {
    set y [expr {floor(($core_top - $row_height - $ram_height) / 0.048) * 0.048}]
  } elseif {[string match *sign* $name]} {
    set y [expr {ceil(($margin + $row_height) / 0.048) * 0.048}]
  } else {
    error "floorplan: no queue for the SRAM $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  lappend queue_places $name
}
if {[llength $queue_places] != 2} {
  error "floorplan: expected two fakeram_256x128, found [llength $queue_places]"
}

# Boundary registers beside their slice
# Each slice's partial-sum input registers and residual output registers
# are bound to a strip of the spine along that slice's partial-sum and
# residual pins, so that the 512 wires of each slice stay short and the hub's
# adders sit between the strips. The pins lie from 2.5 to 68 um above the
# slice's hub end.
set strip_width 10.0
set pin_low 2.0
set pin_high 68.5
set centre_y [expr {$die_height / 2}]
set residual_bits 192
dict for {name place} $slice_places {
  lassign $place x y orientation
  set index [string range $name end end]
  if {$x < $spine_west} {
    set strip_x [list $spine_west [expr {$spine_west + $strip_width}]]
  } else {
    set strip_x [list [expr {$spine_east - $strip_width}] $spine_east]
  }
  if {$y > $centre_y} {
    set strip_y [list [expr {$y + $pin_low}] [expr {$y + $pin_high}]]
  } else {
    set strip_y [list [expr {$y + $slice_height - $pin_high}] [expr {$y + $slice_height - $pin_low}]]
  }
  set region [odb::dbRegion_create $block boundary_$index]
  $region setRegionType INCLUSIVE
  lassign [lmap value [concat $strip_x $strip_y] {expr {round($value * $dbu)}}] x_low x_high y_low y_high
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region boundary_$index]
  set members 0
  foreach inst [$block getInsts] {
    # The database keeps the netlist's escaped brackets.
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[string match "u_hub.input_psum\\\[$index\\\]*" $inst_name] ||
        ([regexp {^u_hub\.res_data\[(\d+)\]_reg$} $inst_name -> bit] && $bit / $residual_bits == $index)} {
      $group addInst $inst
      incr members
    }
  }
  if {$members != 320 + $residual_bits} {
    error "floorplan: $members boundary registers for $name, expected [expr {320 + $residual_bits}]"
  }
  puts [format "floorplan: %s boundary registers in %.1f-%.1f x %.1f-%.1f um" $name {*}$strip_x {*}$strip_y]
}

# Pins
# Streams, APB, clocks and test enter on the north edge within the spine, and
# the signs leave on the south edge. M5 and M7 alternate.
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}
set north_pins [concat [bus sym_tdata 128] [bus sym_tuser 5] sym_tvalid sym_tready \
  apb_clk apb_rst_n [bus apb_paddr 12] apb_psel apb_penable apb_pwrite \
  [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr \
  rst_n clk scan_en test_mode [bus scan_in 48] [bus scan_out 48] \
  chl_tvalid chl_tready [bus chl_tuser 11] [bus chl_tdata 128]]
set south_pins [concat sgn_tvalid sgn_tready [bus sgn_tdata 128]]

set ports [lsort [lmap bterm [$block getBTerms] {
  expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]]
if {[lsort [concat $north_pins $south_pins]] ne $ports} {
  error "floorplan: the pin order and the ports differ"
}

set pin_sizes {M5 {0.024 0.4} M7 {0.032 0.4}}
proc place_edge {pins y} {
  global spine_west spine_east pin_sizes
  set start [expr {$spine_west + 1.0}]
  set pitch [expr {($spine_east - $spine_west - 2.0) / ([llength $pins] - 1)}]
  set index 0
  foreach pin $pins {
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    place_pin -pin_name $pin -layer $layer -location [list [expr {$start + $index * $pitch}] $y] \
      -pin_size [dict get $pin_sizes $layer] -force_to_die_boundary -placed_status
    incr index
  }
  return $pitch
}
set north_pitch [place_edge $north_pins $die_height]
set south_pitch [place_edge $south_pins 0]
puts [format "floorplan: %d pins north at %.3f um, %d south at %.3f um" \
  [llength $north_pins] $north_pitch [llength $south_pins] $south_pitch]

# Tie cells
# Synthesis maps each kind of constant to one tie cell, whose net at the top
# reaches the APB read-data buffers, the queue SRAMs' unused write-data pins
# and gates in the register block. Each load takes a tie cell of its own
# beside it, so that no constant net spans the die.
set tie_loads 0
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  lassign [split $tie /] tie_cell tie_port
  set library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$tie_cell/$tie_port
}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads != 1} {
      error "floorplan: tie cell [$inst getName] drives $loads loads"
    }
    incr tie_loads
  }
}
puts "floorplan: $tie_loads tie cells, each with one load"

# Taps and keep-outs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

write_db $out/floorplan.odb
