# vtm_top global route

source [file dirname [info script]]/open.tcl

global_route -verbose -allow_congestion -congestion_report_file $build_dir/groute_congestion.rpt
estimate_parasitics -global_routing

# Timing repair on routed wires, then a new route
# Design repair is left out here. Against wires that switch nearby it put
# 15,000 to 19,000 buffers on long nets and cost the reset paths 200 ps.
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
set_dont_use $hold_barred_cells
# A build may ask hold repair to keep the setup margin as well
set hold_guard {}
if {[info exists hold_keeps_setup_margin] && $hold_keeps_setup_margin} {
  set hold_guard [list -setup_margin $setup_margin]
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_guard
unset_dont_use $hold_barred_cells
set_dont_use $hold_delay_cells
detailed_placement

# The second route keeps no tracks in reserve, so that the gcell edges that
# it marks are those without a free track. The route leaves the markers of
# the first one standing when it finds none, so they go first.
set block [ord::get_db_block]
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
set dbu [$block getDbUnitsPerMicron]
set congestion_file $build_dir/groute_congestion.rpt
file delete $congestion_file
set_global_routing_layer_adjustment $signal_layers 0
global_route -verbose -allow_congestion -congestion_report_file $congestion_file
estimate_parasitics -global_routing

# A build may repair again on the second route's wires, which detailed
# routing follows, and route the changed nets again.
if {[info exists repair_after_reroute] && $repair_after_reroute} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $hold_delay_cells
  set_dont_use $hold_barred_cells
  repair_timing -hold -hold_margin $hold_margin {*}$hold_guard
  unset_dont_use $hold_barred_cells
  set_dont_use $hold_delay_cells
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
check_layout
check_constraints

report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/groute_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/groute_hold.txt
set figures {}
foreach corner $corners {
  lappend figures [format "%s: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

# Inputs that meet late registers in shift mode
# Every input's budget in this mode counts from the mean arrival of the top's
# registers. The registers behind ro_ready come about 45 ps after that mean,
# and the lanes' rx registers, balanced against their core registers, 25 ps
# after it at the fast corner and 45 ps at the slow one, so these inputs
# missed hold. We put a delay cell before each endpoint that misses the port
# margin and make it one step of the ladder larger a round, or add another
# once it is the largest, until every input keeps the margin at both
# corners. The cells stand at the endpoints, since ro_ready also reaches
# registers of earlier clocks on the same wires, with 28 ps of setup at the
# slow corner. An endpoint whose functional setup has no room for the next
# step keeps what it has.
#
# This comes after the last functional repair, which had taken out hold
# buffers that the shift mode needed. The margin is wider than the hold
# margin, since the routed top lost up to 10 ps against the global route and
# sign-off read ro_ready's hold 7 ps worse than the flow. A hold repair of the
# whole mode instead filled the rows by the ring head beyond what they could
# take. The functional figures of the report come from before these cells.
set input_setup {}
foreach path [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -slack_max 200 \
                -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $input_setup $endpoint] || [dict get $input_setup $endpoint] > $slack} {
    dict set input_setup $endpoint $slack
  }
}

set_mode shift
read_constraints $shift_sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Each cell of the ladder with its delay in ps at the slow corner, from the
# kit's tables at a 20 ps input slew and the least load
set delay_ladder {HB2xp67_ASAP7_75t_R 49 HB3xp67_ASAP7_75t_R 65 HB4xp67_ASAP7_75t_R 83}
set port_margin 25

# The gate requests from the ring head enter the core tree through
# synchronizers, and the gate status returns to the ring head through others,
# so the first stages of both take delay cells as freely as inputs do. In
# shift mode the ring tree and the trunk reach the two ends apart by up to
# 50 ps, and sign-off read that hold more than 20 ps worse than the flow, so
# they keep a wider margin.
set shift_hold_sources [list [all_inputs -no_clocks] {} $port_margin \
  [get_cells -quiet {u_ring_head.gate_req_register*}] {} 45 \
  [get_cells -quiet {u_gate_ctl*.gated*}] [get_cells -quiet {u_ring_head.u_gate_status_sync.stage1*}] 45]
set ladder_cells [dict keys $delay_ladder]
set delay_cells {}
set added {}
set held_back {}
for {set round 1} {$round <= 6} {incr round} {
  set lacking {}
  foreach corner $corners {
    foreach {sources sinks margin} $shift_hold_sources {
      set ends {}
      if {[llength $sinks]} {
        set ends [list -to $sinks]
      }
      foreach path [find_timing_paths -path_delay min -from $sources {*}$ends -slack_max $margin \
                      -corner $corner -group_path_count 10000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {$endpoint ni $held_back} {
          lappend lacking $endpoint
        }
      }
    }
  }
  set lacking [lsort -unique $lacking]
  puts [format "input round %d: %d endpoints under the port margin" $round [llength $lacking]]
  if {![llength $lacking]} {
    break
  }

  # The lacking pins of one cell share a delay cell, as the D and SI pins of
  # a scan stage do
  set groups {}
  foreach endpoint $lacking {
    set pin [get_pins $endpoint]
    set net [get_nets -of_objects $pin]
    dict lappend groups [list $net [$pin instance]] $pin
  }
  global_route -start_incremental
  dict for {key pins} $groups {
    set net [lindex $key 0]
    set driver ""
    foreach source [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$source instance]]
      if {$inst in $delay_cells} {
        set driver $inst
      }
    }
    if {$driver eq ""} {
      set step 0
      set cost [lindex $delay_ladder 1]
    } else {
      set step [expr {[lsearch -exact $ladder_cells [[$driver getMaster] getName]] + 1}]
      set cost [expr {$step < [llength $ladder_cells] ? [dict get $delay_ladder [lindex $ladder_cells $step]] \
        - [dict get $delay_ladder [[$driver getMaster] getName]] : [lindex $delay_ladder 1]}]
    }
    set room 1
    foreach pin $pins {
      set name [get_full_name $pin]
      set setup [expr {[dict exists $input_setup $name] ? [dict get $input_setup $name] : 200}]
      set used [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
      if {$setup - $used - $cost < $setup_margin} {
        set room 0
      }
    }
    if {!$room} {
      lappend held_back {*}[lmap pin $pins {get_full_name $pin}]
      continue
    }
    foreach pin $pins {
      dict incr added [get_full_name $pin] $cost
    }
    if {$driver ne "" && $step < [llength $ladder_cells]} {
      $driver setDoNotTouch 0
      $driver swapMaster [[ord::get_db] findMaster [lindex $ladder_cells $step]]
      $driver setDoNotTouch 1
      continue
    }

    # A new cell beside its register, kept out of the ring head's region,
    # which has no room for it
    set load [sta::sta_to_db_inst [[lindex $pins 0] instance]]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    lassign [[$load findITerm [get_property [lindex $pins 0] lib_pin_name]] getAvgXY] found x y

    # Before a lane's south pins the cells stand halfway down the strip below
    # the lane. A row of them along the lane's edge overflowed the route there.
    if {[[$load getMaster] isBlock] && $y <= [[$load getBBox] yMin]} {
      set y [expr {$y / 2}]
    }
    set cell_name input_delay[llength $delay_cells]
    set inst [sta::sta_to_db_inst [insert_buffer -load_pins $pins -buffer_cell [lindex $ladder_cells 0] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $cell_name \
      -net_name $cell_name]]
    $load setDoNotTouch $held
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group removeInst $inst
    }
    $inst setDoNotTouch 1
    lappend delay_cells $inst
  }
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
check_layout

set overflow 0
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  set overflow [$markers getMarkerCount]
}

# Detailed routing goes on from any route. Overflow and slack stand in the
# report, and the routed top is judged on its final figures.
set report [open $build_dir/groute.txt w]
puts $report [join $figures \n]
puts $report "gcell edges over capacity: $overflow"
puts $report [format "shift mode: %d delay cells before endpoints of inputs, %d endpoints held back for setup" \
  [llength $delay_cells] [llength [lsort -unique $held_back]]]
foreach corner $corners {
  puts $report [format "shift mode, %s: worst hold slack %.1f ps" $corner [worst_slack -min -corner $corner]]
}
close $report
puts [read [open $build_dir/groute.txt]]

write_db $build_dir/groute.odb
write_def $build_dir/groute.def
