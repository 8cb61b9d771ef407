# Parasitics of a routed level, extracted as sign-off extracts them

foreach lef $::env(SPEF_LEFS) {
  read_lef $lef
}
read_def $::env(SPEF_DEF)

# Via resistance
# The technology LEF gives the cuts none, so they take the values that the
# kit's setRC.tcl gives the wire estimates (kilohms there, ohms here). V9 is
# not among them, and only the M8 and M9 supply straps use it.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set handle [open $platform_dir/setRC.tcl]
set vias 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000}]
    incr vias
  }
}
close $handle
if {$vias == 0} {
  error "no via resistance in $platform_dir/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
