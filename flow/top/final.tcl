# vtm_top fill and final database

source [file dirname [info script]]/open.tcl

filler_placement $filler_cells
global_connect
check_layout
check_constraints

# The database and DEF go out before extraction, which drops the router's
# patches. Extraction runs on the DEF as sign-off's does.
set final_dir $build_dir/final
write_db $final_dir/vtm_top.odb
write_def $final_dir/vtm_top.def
write_verilog $final_dir/vtm_top.v
