# wires of a routed DEF extracted with couplings into SPEF, as sign-off extracts them
source $::env(EXTRACT_KIT)/kit.tcl
read_lef $kit(tech_lef)
foreach lef [concat $kit(lef,LVT) $kit(lef,RVT) $kit(lef,SLVT) $kit(macro_lefs)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# via resistance from the kit's wire values, in kohm there and ohm in the technology
set channel [open $kit(set_rc)]
set text [read $channel]
close $channel
set cuts 0
foreach {line layer resistance} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
  incr cuts
}
if {$cuts == 0} {
  error "$kit(set_rc) gives no via resistance"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $::env(EXTRACT_SPEF)
