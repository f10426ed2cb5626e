# Filler, final database, DEF, netlist and extracted timing
source [file dirname [info script]]/setup.tcl
load_checkpoint route

# Filler and decap
# Every row is filled, so the wells run through and the decks see no gap.
set fill_cells {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend fill_cells ${name}_ASAP7_75t_R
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
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
set ::clock_tree_built 1
read_flow_constraints
report_stage final
set clock_report $out/final.clock.rpt
source $flow_dir/clock_report.tcl
