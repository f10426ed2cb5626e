# Synthesis of one level (LEVEL = pcd_slice or pcd_top) for ASAP7 at SS
yosys -import

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set rtl $::env(RTL_FILES)
set period_ps 888
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# Libraries
# ABC maps to LVT and RVT only. Given SLVT as well, it put SLVT on about 42%
# of the cells against a limit of 35%, so SLVT is left to the timing repair in
# placement, which swaps only cells on failing paths.
set cell_libs {}
foreach vt {L R} {
  foreach name {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                SEQ_${vt}VT_SS_nldm_220123.lib} {
    lappend cell_libs $nldm/asap7sc7p5t_[subst $name]
  }
}
set flop_lib $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $nldm/fakeram_256x64.lib $nldm/fakeram_256x128.lib]

# DFFHQx4 has no scan twin, and the scan stage swaps only DFFHQN.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaboration
set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $level]
if {$level eq "pcd_top"} {
  lappend slang_args --blackboxed-module pcd_slice
}
read_slang {*}$slang_args {*}$rtl
setattr -unset init
hierarchy -check -top $level

# Coarse synthesis, every module kept for mapping
# Multipliers take the Booth pass, which left 12% fewer cells in each lane.
synth -top $level -run :fine -booth
synth -top $level -run fine:check -noabc
chformal -remove
delete t:\$print

# Clock gates
# Yosys clockgate ignores a synchronous reset that overrides the enable, so
# the reset is folded into the enable first. SE is tied low here and moved to
# scan_en after flattening, where that port is visible.
techmap -map [file dirname [info script]]/fold_reset.v
opt_merge
opt_clean
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8
techmap
opt -fast -purge

# Register names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Logic mapping for delay at the slow corner, without the adder map
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach lib $cell_libs { lappend liberty_args -liberty $lib }
setundef -zero
abc -script [file dirname [info script]]/abc_delay.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $period_ps

# Cells by module, then the flat netlist
tee -o $out/synth_modules.txt stat -top $level {*}$liberty_args
flatten
if {$level eq "pcd_top"} {
  # The slice's constants reach its black box as a parameter, which the
  # timer's netlist reader refuses.
  setparam -unset LANES t:pcd_slice
}
opt_clean -purge

# Clock gates with a constant enable
# clockgate runs before ABC, so an enable that only ABC finds constant keeps
# its gate. A gate held on would leave its registers untimed in OpenSTA, which
# passes no rising edge through an ICG with ENA tied high, so the gate is
# removed and its registers take the gate's clock. A gate held off is an error.
set gates [tee -q -s result.string select -list $level/t:ICGx1_ASAP7_75t_L]
set handle [open $out/synth_tied_gates.txt w]
foreach gate [split [string trim $gates] "\n"] {
  set cell [lindex [split $gate /] 1]
  set text [tee -q -s result.string dump $level/$cell]
  if {![regexp {connect \\ENA (\S+)} $text -> enable]} {
    error "clock gate $cell has no enable"
  }
  if {![regexp {^1'[01x]$} $enable]} continue
  if {$enable ne "1'1"} {
    error "clock gate $cell is held off ($enable)"
  }
  regexp {connect \\CLK (\S+)} $text -> clock
  regexp {connect \\GCLK (\S+)} $text -> gated
  puts $handle "$cell $gated $clock"
  delete $level/$cell
  yosys cd $level
  connect -set $gated $clock
  yosys cd ..
}
close $handle
opt_clean -purge

# Scan enable of the inferred gates
set gates [tee -q -s result.string select -list $level/t:ICGx1_ASAP7_75t_L]
yosys cd $level
foreach gate [split [string trim $gates] "\n"] {
  connect -port [lindex [split $gate /] 1] SE scan_en
}
yosys cd ..

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Synchronizer flops for the scan stages, found by their source file
foreach {module file} {pcd_reset_synchronizer reset_synchronizers.txt pcd_synchronizer synchronizers.txt} {
  set flops [tee -q -s result.string select -list $level/t:DFFHQN* $level/a:src=*$module.sv* %i]
  set handle [open $out/$file w]
  foreach flop [split [string trim $flops] "\n"] { puts $handle [lindex [split $flop /] 1] }
  close $handle
}

# Reports
foreach lib $macro_libs { lappend liberty_args -liberty $lib }
tee -o $out/synth_stat.txt stat {*}$liberty_args
tee -o $out/synth_check.txt check
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
