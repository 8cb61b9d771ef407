# vtm_top scan flops

source [file dirname [info script]]/open.tcl

source $::env(SCAN_SWAP_TCL)

write_db $build_dir/scan.odb
write_def $build_dir/scan.def
