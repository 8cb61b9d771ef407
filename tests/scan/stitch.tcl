# Scan stitching outside the flows, on a copy of a placed database

read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
set out_dir $::env(SCAN_OUT_DIR)

# A flow's own database is stitched already, and its chain map stands
set latches [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] scan_lockup_*]
if {[llength $latches]} {
  puts "stitched by its flow: [llength $latches] lockup latches"
} else {
  source [file dirname [info script]]/../../flow/scan_stitch.tcl

  # The latches stand on their launching flops until the placer moves them.
  detailed_placement
  check_placement
  write_db $out_dir/stitched.odb
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/[$block getName].v
