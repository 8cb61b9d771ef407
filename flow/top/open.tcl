# Load a saved stage of vtm_top with its timing views

source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/checks.tcl

# Slow corner alone up to placement, fast corner too from the clock tree on
set corners $::env(TOP_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set libs [expr {$corner eq "ss" ? $slow_libs : $fast_libs}]
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/$::env(TOP_FROM).odb

# Port budgets count from the tree once it is built
set ::clock_tree_built [expr {$::env(TOP_FROM) ni {floorplan scan pins power gates place}}]
read_constraints $sdc_file
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
source $hooks_dir/top_estimates.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Clock nets that the clock stage put on the upper layers keep them
if {$::clock_tree_built && [file exists $build_dir/clock_layers.tsv]} {
  set handle [open $build_dir/clock_layers.tsv]
  set upper_layer_nets {}
  foreach line [split [string trim [read $handle]] \n] {
    set net [lindex [split $line \t] 0]
    if {[[ord::get_db_block] findNet $net] ne "NULL"} {
      lappend upper_layer_nets $net
    }
  }
  close $handle
  source $hooks_dir/top_trunk_layers.tcl
}

