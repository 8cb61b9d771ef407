# Load a saved stage of vtm_top with its timing views

source [file dirname [info script]]/config.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/$::env(TOP_FROM).odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
source $hooks_dir/top_estimates.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
