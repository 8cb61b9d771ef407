# Flat timing of vtm_top with its lanes, one mode and one corner a session

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Parasitics of a routed level
# A level whose flow wrote no SPEF gets one here from its final database, in a
# session of its own, since the flat design is built from netlists alone.
if {[info exists ::env(FLAT_EXTRACT_DATABASE)]} {
  read_db $::env(FLAT_EXTRACT_DATABASE)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(FLAT_EXTRACT_SPEF)
  exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set paths_file $::env(FLAT_PATHS)
set top_sdc $::env(FLAT_TOP_SDC)
set lane_sdc $::env(FLAT_LANE_SDC)
set netlists [list $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_NETLIST)]
set top_spef $::env(FLAT_TOP_SPEF)
set lane_spef $::env(FLAT_LANE_SPEF)
set inputs {}
foreach file [concat $netlists [list $top_spef $lane_spef $top_sdc $lane_sdc]] {
  if {![file exists $file]} {
    puts "FAIL  flat timing: $file does not exist"
    exit 1
  }
  lappend inputs "$file of [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S}]"
}

# Design
# The hierarchy is kept, so that each lane's parasitics go in under its
# instance. The lanes are their netlist here, not their timing view.
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design -hier vtm_top

# Parasitics
# The linked design gives each copy of the lane a module of its own, named
# after the lane module and the instance. The files are read before the SDC,
# whose port budgets count from the mean clock arrival of the registers, and
# again after it, since a load that the SDC sets is timed wrongly until then.
set lanes {}
foreach instance [[ord::get_db_block] getModInsts] {
  if {[regexp {^vtm_lane(_.*)?$} [[$instance getMaster] getName]]} {
    lappend lanes [$instance getName]
  }
}
if {![llength $lanes]} {
  puts "FAIL  flat timing: the top holds no vtm_lane"
  exit 1
}
proc read_parasitics {} {
  global top_spef lane_spef lanes
  read_spef $top_spef
  foreach lane [lsort $lanes] {
    read_spef -path $lane $lane_spef
  }
}
read_parasitics

# The top's SDC names some lane pins, which are hierarchical pins here. The
# timer warns of each line that then does nothing, and the report lists them.
set ::clock_tree_built 1
set sdc_log [file rootname $report_file].sdc.log
log_begin $sdc_log
read_sdc $top_sdc
log_end
set_propagated_clock [all_clocks]
set sdc_warnings {}
set handle [open $sdc_log]
foreach line [split [read $handle] "\n"] {
  if {[string match {\[WARNING STA-*} $line]} {
    lappend sdc_warnings $line
  }
}
close $handle

# Crossings inside the lanes
# The top's constraints leave the lanes' own crossings to the lane's SDC, so we
# carry its clock-to-clock bounds over, with rx_clk standing for every rx_clk_N.
set carried {}
set handle [open $lane_sdc]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s*(set_max_delay|set_false_path)\s+(.*)-from \[get_clocks (\w+)\] -to \[get_clocks (\w+)\]\s*$} \
        $line -> command options from to]} {
    continue
  }
  set ends {}
  foreach clock [list $from $to] {
    lappend ends [expr {$clock eq "rx_clk" ? "rx_clk_*" : $clock}]
  }
  set flat_line "$command [string trim $options] -from \[get_clocks [lindex $ends 0]\] -to \[get_clocks [lindex $ends 1]\]"
  eval $flat_line
  lappend carried $flat_line
}
close $handle
read_parasitics

# Slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]

proc worst_paths {side count} {
  set lines {}
  set seen {}
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    if {$end in $seen} {
      continue
    }
    lappend seen $end
    lappend lines [list [get_property $path slack] [get_full_name [get_property $path startpoint]] $end]
  }
  return [lrange [lsort -real -index 0 $lines] 0 [expr {$count - 1}]]
}

set paths [open $paths_file w]
puts $paths "Flat timing of vtm_top, $mode mode, corner $corner: the ten worst setup and hold paths of each group"
close $paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 >> $paths_file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 >> $paths_file

set report [open $report_file w]
puts $report "Flat timing of vtm_top with [llength $lanes] lanes, $mode mode, corner $corner"
puts $report "inputs [join $inputs {, }]"
puts $report "the lane's parasitics under each of its instances, and the top's constraints with these bounds of [file tail $lane_sdc]"
foreach line $carried {
  puts $report "  $line"
}
foreach line $sdc_warnings {
  puts $report "note  $line"
}
puts $report ""
puts $report [format "setup worst %.1f ps, total %.1f ps" $setup $setup_total]
puts $report [format "hold  worst %.1f ps, total %.1f ps" $hold $hold_total]
foreach side {max min} title {"Ten worst setup endpoints" "Ten worst hold endpoints"} {
  puts $report ""
  puts $report $title
  puts $report [format "%9s  %-58s %s" slack startpoint endpoint]
  foreach line [worst_paths $side 10] {
    lassign $line slack start end
    puts $report [format "%9.1f  %-58s %s" $slack $start $end]
  }
}
close $report

# Clock trees across the hierarchy
set clock_level flat
set flat_session 1
set clock_sdc $top_sdc
set clock_corner $corner
set clock_report [file rootname $report_file].clocks.txt
set clock_inputs $inputs
source [file dirname [info script]]/check_clocks.tcl

set failures $clock_failures
set report [open $report_file a]
puts $report ""
if {[llength $unannotated]} {
  puts $report "FAIL  parasitics, [llength $unannotated] drivers with loads have none, such as [lindex $unannotated 0]"
  incr failures
} else {
  puts $report "pass  parasitics on every driver with a load"
}
puts $report [format "%-5s setup slack %.1f ps" [expr {$setup >= 0 ? "pass" : "FAIL"}] $setup]
puts $report [format "%-5s hold slack %.1f ps" [expr {$hold >= 0 ? "pass" : "FAIL"}] $hold]
puts $report [format "%-5s clock trees, %d failed, see %s" [expr {$clock_failures ? "FAIL" : "pass"}] $clock_failures \
  [file tail $clock_report]]
incr failures [expr {$setup < 0}]
incr failures [expr {$hold < 0}]
puts $report "flat $mode $corner: $failures failed"
close $report

set handle [open $report_file]
puts [read $handle]
close $handle
if {$failures} {
  exit 1
}
