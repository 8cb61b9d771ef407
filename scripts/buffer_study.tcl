# Buffer trees of the routed vtm_top, and its timing with buffers taken out

set repository [file normalize [file dirname [info script]]/..]

proc need_file {path} {
  if {![file isfile $path]} {
    error "buffer study: no file $path"
  }
  return $path
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "buffer study: $name is not set"
  }
  return $::env($name)
}

# Inputs of the release build
set release [need_env STUDY_BUILD]
set out_dir [need_env STUDY_OUT]
set mode [need_env STUDY_MODE]
if {$mode ni {dump time}} {
  error "buffer study: STUDY_MODE is $mode, not dump or time"
}
file mkdir $out_dir

set ::env(TOP_BUILD) $release/top
set ::env(TOP_FROM) eco/eco
set ::env(TOP_NETLIST) [need_file $release/synth/vtm_top/vtm_top.v]
set ::env(TOP_SDC) [need_file $repository/constraints/vtm_top.func.sdc]
if {[info exists ::env(STUDY_SDC)] && $::env(STUDY_SDC) ne ""} {
  set ::env(TOP_SDC) [need_file [file normalize $::env(STUDY_SDC)]]
}
set ::env(LANE_LEF) [need_file $release/lane/abstract/vtm_lane.lef]
set ::env(LANE_LIB_SS) [need_file $release/lane/abstract/vtm_lane_SS.lib]
set ::env(LANE_LIB_FF) [need_file $release/lane/abstract/vtm_lane_FF.lib]
need_file $release/top/eco/eco.odb

set corner ss
if {$mode eq "time"} {
  set corner [need_env STUDY_CORNER]
  if {$corner ni {ss ff}} {
    error "buffer study: STUDY_CORNER is $corner, not ss or ff"
  }
}
set ::env(TOP_CORNERS) $corner
source $repository/flow/top/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Connectivity
if {$mode eq "dump"} {
  set handle [open $out_dir/cells.tsv w]
  puts $handle "cell\tmaster\tblock\tx\ty\tdont_touch"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    puts $handle [join [list [$inst getName] [$master getName] [$master isBlock] \
      [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [$inst isDoNotTouch]] \t]
  }
  close $handle

  set handle [open $out_dir/pins.tsv w]
  puts $handle "net\ttype\tpin\tdirection\tx\ty"
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      puts $handle [join [list $name $type [$iterm getName /] [$iterm getIoType] [microns $x] [microns $y]] \t]
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {!$found} {
        error "buffer study: port [$bterm getName] has no pin shape"
      }
      puts $handle [join [list $name $type [$bterm getName] [$bterm getIoType] [microns $x] [microns $y]] \t]
    }
  }
  close $handle
  puts "buffer study: wrote $out_dir/cells.tsv and $out_dir/pins.tsv"
  exit
}

# Timing session
set tag [need_env STUDY_TAG]
set margin 15.0
set check [expr {$corner eq "ss" ? "max" : "min"}]
set started [clock seconds]

# Buffers to take out, one name a line
set removed {}
set kept {}
if {[info exists ::env(STUDY_REMOVE)] && $::env(STUDY_REMOVE) ne ""} {
  set handle [open [need_file $::env(STUDY_REMOVE)]]
  set number 0
  foreach line [split [read $handle] \n] {
    incr number
    if {$line eq ""} {
      continue
    }
    if {![regexp {^\S+$} $line]} {
      error "buffer study: $::env(STUDY_REMOVE):$number: unparsed line: $line"
    }
    set inst [$block findInst $line]
    if {$inst eq "NULL"} {
      error "buffer study: $::env(STUDY_REMOVE):$number: no cell $line"
    }
    lappend removed $line
  }
  close $handle

  # An empty list would take out every buffer, clock trees too
  if {![llength $removed]} {
    error "buffer study: $::env(STUDY_REMOVE) lists no buffer"
  }

  # Repair buffers of the test port trees were held with dont_touch, which
  # remove_buffers honours, so the hold is lifted on the listed cells alone
  set held 0
  foreach name $removed {
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      incr held
    }
  }
  remove_buffers [get_cells $removed]
  foreach name $removed {
    if {[$block findInst $name] ne "NULL"} {
      lappend kept $name
    }
  }
  puts "buffer study: [llength $removed] listed, $held of them held, [llength $kept] still in place"
}

# The database keeps the global routes of its own flow, so global_route
# routes only the nets that the removal changed. STUDY_SPEF times the
# unchanged top on its extracted wires instead.
if {[info exists ::env(STUDY_SPEF)] && $::env(STUDY_SPEF) ne ""} {
  if {[llength $removed]} {
    error "buffer study: extracted wires belong to the unchanged top, not with STUDY_REMOVE"
  }
  read_spef [need_file $::env(STUDY_SPEF)]
} else {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Summary
set handle [open $out_dir/$tag.summary.tsv w]
puts $handle "item\tvalue"
puts $handle "corner\t$corner"
puts $handle "check\t$check"
puts $handle "listed\t[llength $removed]"
puts $handle "kept\t[llength $kept]"
puts $handle "worst_slack\t[format %.2f [worst_slack -$check]]"
if {$check eq "max"} {
  puts $handle "total_negative_slack\t[format %.2f [total_negative_slack -max]]"
}
close $handle
if {[llength $kept]} {
  set handle [open $out_dir/$tag.kept.txt w]
  puts $handle [join $kept \n]
  close $handle
}

# Slack at every endpoint
set handle [open $out_dir/$tag.endpoints.tsv w]
puts $handle "endpoint\tslack"
set lacking {}
foreach path_end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max 1e9] {
  set slack [get_property $path_end slack]
  puts $handle "[get_full_name [get_property $path_end endpoint]]\t[format %.2f $slack]"
  if {$slack < $margin} {
    lappend lacking $path_end
  }
}
close $handle

# Pins of every path under the margin, endpoint first
set handle [open $out_dir/$tag.paths.tsv w]
puts $handle "endpoint\tslack\tpins"
foreach path_end $lacking {
  set pins [lmap pin [[$path_end path] pins] {get_full_name $pin}]
  puts $handle "[get_full_name [get_property $path_end endpoint]]\t[format %.2f [get_property $path_end slack]]\t[join $pins { }]"
}
close $handle

# Slack through each tree's root pin, the trees given as id, class, pin
if {[info exists ::env(STUDY_TREES)] && $::env(STUDY_TREES) ne ""} {
  set trees [open [need_file $::env(STUDY_TREES)]]
  set handle [open $out_dir/$tag.trees.tsv w]
  puts $handle "tree\tslack"
  set number 0
  foreach line [split [read $trees] \n] {
    incr number
    if {$line eq "" || $number == 1} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 3} {
      error "buffer study: $::env(STUDY_TREES):$number: unparsed line: $line"
    }
    lassign $fields tree class pin
    set object [get_pins -quiet $pin]
    if {![llength $object]} {
      set object [get_ports -quiet $pin]
    }
    if {![llength $object]} {
      error "buffer study: $::env(STUDY_TREES):$number: no pin or port $pin"
    }
    set slack [get_property $object slack_$check]
    if {$slack eq "" || abs($slack) > 1e20} {
      set slack unconstrained
    } else {
      set slack [format %.2f $slack]
    }
    puts $handle "$tree\t$slack"
  }
  close $trees
  close $handle
}

# Pins over their edge limit
report_check_types -max_slew -violators -digits 2 > $out_dir/$tag.slew.txt

# Edges at the memories' and lanes' inputs. The timer's limit check leaves
# out the memory inputs, whose only limit is the library's
# default_max_transition, so the study compares these itself.
set handle [open $out_dir/$tag.block_edges.tsv w]
puts $handle "pin\tslew"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slew [get_property [get_pins [$iterm getName /]] slew_max]
    puts $handle "[$iterm getName /]\t[format %.2f $slew]"
  }
}
close $handle

# Worst path through each sample pin, the pins given as class, pin
if {[info exists ::env(STUDY_SAMPLES)] && $::env(STUDY_SAMPLES) ne ""} {
  set samples [open [need_file $::env(STUDY_SAMPLES)]]
  set report $out_dir/$tag.samples.txt
  file delete $report
  set number 0
  foreach line [split [read $samples] \n] {
    incr number
    if {$line eq "" || $number == 1} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 2} {
      error "buffer study: $::env(STUDY_SAMPLES):$number: unparsed line: $line"
    }
    lassign $fields class pin
    if {![llength [get_pins -quiet $pin]]} {
      error "buffer study: $::env(STUDY_SAMPLES):$number: no pin $pin"
    }
    set handle [open $report a]
    puts $handle "sample $class $pin"
    close $handle
    report_checks -path_delay $check -through [get_pins $pin] -format full_clock_expanded -fields {slew cap} \
      -digits 1 >> $report
  }
  close $samples
}
puts "buffer study: $tag done in [expr {[clock seconds] - $started}] s after loading"
