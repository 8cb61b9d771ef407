# Scan stitching outside the flows, on a copy of a placed database

read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
set out_dir $::env(SCAN_OUT_DIR)

source [file dirname [info script]]/../../flow/scan_stitch.tcl

# The latches stand on their launching flops until the placer moves them.
detailed_placement
check_placement

write_db $out_dir/stitched.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/[$block getName].v
