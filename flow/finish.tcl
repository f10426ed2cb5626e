# Filler, final database, DEF, netlist and extracted timing
source [file dirname [info script]]/setup.tcl
load_checkpoint eco

puts "finish: [separate_net_names] nets renamed apart from instances"

# Filler and decap
# Every row is filled, so the wells run through and the decks see no gap.
# Each threshold flavour has its own implant, so a gap takes filler of its
# neighbours' flavour.
set fill_cells {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# Hand-off files
# They are written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Extracted timing at each corner
# The technology LEF gives the cuts no resistance, so each takes the
# platform's wire-estimate figure (setRC.tcl) before extraction. Without them
# the slice's clock tree read 80 ps short of sign-off's extraction.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
set ::clock_tree_built 1
read_flow_constraints
report_stage final
set clock_report $out/final.clock.rpt
source $flow_dir/clock_report.tcl
