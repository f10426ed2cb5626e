# Extraction of the routed database for the ECO
source [file dirname [info script]]/setup.tcl
# ECO_FROM=eco starts a second round from the first one's result.
load_checkpoint [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
separate_net_names
# The technology LEF gives the cuts no resistance, so each takes the
# platform's wire-estimate figure (setRC.tcl) before extraction. Without them
# the slice's clock tree read 80 ps short of sign-off's extraction.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
