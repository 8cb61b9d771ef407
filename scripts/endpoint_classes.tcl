# Setup endpoints of one level at one corner, by endpoint class

# Inputs come from CLASSES_* variables (level, SDC, libraries, LEFs, design,
# SPEF, report). Every failing endpoint must land in exactly one class, and
# the classes must add up to the timer's totals, or the session fails.

set started [clock milliseconds]

proc fail {message} {
  puts "FAIL  endpoint_classes: $message"
  exit 1
}

proc need_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}

proc need_file {file} {
  if {![file isfile $file]} {
    fail "$file does not exist"
  }
  return $file
}

set level [need_env CLASSES_LEVEL]
if {$level ni {lane top flat}} {
  fail "CLASSES_LEVEL is $level, not lane, top or flat"
}
set report_file [need_env CLASSES_REPORT]
set corner [expr {[info exists ::env(CLASSES_CORNER)] ? $::env(CLASSES_CORNER) : "SS"}]
set disabled [expr {[info exists ::env(CLASSES_DISABLE)] ? $::env(CLASSES_DISABLE) : ""}]
set near [expr {[info exists ::env(CLASSES_NEAR)] ? $::env(CLASSES_NEAR) : 50}]
if {![string is double -strict $near] || $near < 0} {
  fail "CLASSES_NEAR is $near, not a slack of 0 ps or more"
}
set slack_limit [expr {[info exists ::env(CLASSES_LIMIT)] ? [string trim $::env(CLASSES_LIMIT)] : ""}]
if {$slack_limit ne "" && (![string is double -strict $slack_limit] || $slack_limit < $near)} {
  fail "CLASSES_LIMIT is $slack_limit, not a slack of CLASSES_NEAR ($near ps) or more"
}
set tool [file tail [info nameofexecutable]]
regsub {\.bin$} $tool {} tool
file delete -force $report_file [file rootname $report_file].tsv

set sdc_file [need_file [need_env CLASSES_SDC]]
set libs [need_env CLASSES_LIBS]
set lefs [expr {[info exists ::env(CLASSES_LEFS)] ? $::env(CLASSES_LEFS) : ""}]
if {$level eq "flat"} {
  set lane_sdc [need_file [need_env CLASSES_LANE_SDC]]
  set netlists [list [need_file [need_env CLASSES_LANE_NETLIST]] [need_file [need_env CLASSES_TOP_NETLIST]]]
  set top_spef [need_file [need_env CLASSES_TOP_SPEF]]
  set lane_spef [need_file [need_env CLASSES_LANE_SPEF]]
  set input_files [concat $netlists [list $top_spef $lane_spef $sdc_file $lane_sdc]]
} else {
  set design [need_file [need_env CLASSES_DESIGN]]
  set spef [need_file [need_env CLASSES_SPEF]]
  set input_files [list $design $spef $sdc_file]
}
foreach file [concat $libs $lefs] {
  need_file $file
}
set inputs {}
foreach file $input_files {
  lappend inputs "[file normalize $file] of [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S}]"
}

# Design
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
if {$level eq "flat"} {
  # As scripts/flat_timing.tcl loads it: the hierarchy is kept, so that each
  # lane's parasitics go in under its instance, and the lanes are their
  # netlist, not their timing view.
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design -hier vtm_top
  set lanes {}
  foreach instance [[ord::get_db_block] getModInsts] {
    if {[regexp {^vtm_lane(_.*)?$} [[$instance getMaster] getName]]} {
      lappend lanes [$instance getName]
    }
  }
  set lanes [lsort $lanes]
  proc read_parasitics {} {
    global top_spef lane_spef lanes
    read_spef $top_spef
    foreach lane $lanes {
      read_spef -path $lane $lane_spef
    }
  }
} else {
  if {[file extension $design] eq ".odb"} {
    if {[catch {read_db $design} message]} {
      fail "$tool cannot read $design ($message); give the level's DEF"
    }
  } else {
    read_def $design
  }
  set lanes {}
  if {$level eq "top"} {
    foreach cell [get_cells *] {
      if {[string match vtm_lane* [get_property $cell ref_name]]} {
        lappend lanes [get_full_name $cell]
      }
    }
    set lanes [lsort $lanes]
  }
  proc read_parasitics {} {
    read_spef $::spef
  }
}
if {$level ne "lane" && ![llength $lanes]} {
  fail "the top holds no vtm_lane"
}
set lane_set {}
foreach lane $lanes {
  dict set lane_set $lane 1
}

# Parasitics go in before the SDC, whose port budgets count from the mean
# clock arrival of the registers, and again after it, since a load that the
# SDC sets is timed wrongly until then.
read_parasitics

# Constraints
# The session reads a copy of the SDC in which each at_mean_arrival goes
# through reference_arrival. On one level that asks sign-off's sdc.tcl the
# same question and writes down its answer. Flat, the lanes' registers would
# count in the mean too, and they come up to 50 ps after the top's own, so
# the flat session takes the mean over the top's own registers alone, as the
# top with the lanes' views does (scripts/flat_timing.tcl reads the SDC that
# make handoff-sdc wrote for that reason).
namespace eval ::classes {
  variable picks {}
}

proc ::classes::outside_lanes {name} {
  set head [lindex [split $name /] 0]
  return [expr {![dict exists $::lane_set $head] || [string first / $name] < 0}]
}

# The register nearest the mean over the top's own rising-edge registers,
# with the same choice as sign-off's at_mean_arrival: the least largest
# distance over the corners, then the name.
proc ::classes::top_mean_arrival {clock} {
  if {[info commands ::clock_arrival::sinks] ne ""} {
    # sdc.tcl's procs for the router: {corner {pin latency}}, in the session's unit
    set found [::clock_arrival::sinks $clock]
    set times {}
    dict for {scene pins} $found {
      dict for {pin time} $pins {
        if {[outside_lanes [get_full_name $pin]]} {
          dict set times $pin $scene $time
        }
      }
    }
    set to_ps 1.0
  } elseif {[info commands ::clock_arrival::measure] ne ""} {
    # sdc.tcl's procs for OpenSTA: {pin {corner seconds}}, rising edges only
    lassign [::clock_arrival::measure $clock] name pins means
    set times {}
    dict for {pin corners} $pins {
      if {![outside_lanes [sta::get_full_name $pin]]} continue
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $rising $name]} {
        dict set times $pin [dict get $rising $name]
      }
    }
    set to_ps [sta::time_sta_ui 1.0]
  } else {
    error "sign-off's sdc.tcl has neither ::clock_arrival::sinks nor ::clock_arrival::measure"
  }
  if {![dict size $times]} {
    return [list -clock $clock]
  }
  set sums {}
  set counts {}
  dict for {pin scenes} $times {
    dict for {scene time} $scenes {
      dict incr counts $scene
      dict set sums $scene [expr {[dict exists $sums $scene] ? [dict get $sums $scene] + $time : $time}]
    }
  }
  set means [dict map {scene sum} $sums {expr {$sum / [dict get $counts $scene]}}]
  set ranked {}
  dict for {pin scenes} $times {
    set off 0.0
    dict for {scene time} $scenes {
      set off [expr {max($off, abs($time - [dict get $means $scene]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin [dict get $scenes [lindex [dict keys $scenes] 0]]]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin time
  set mean [dict get $means [lindex [dict keys $means] 0]]
  variable top_means
  set top_means($clock) [format "mean %.1f ps over %d top registers, %s at %.1f ps" \
    [expr {$mean * $to_ps}] [dict size $times] $label [expr {$time * $to_ps}]]
  return [list -clock $clock -reference_pin $pin]
}

proc reference_arrival {clock} {
  if {$::level eq "flat"} {
    set words [::classes::top_mean_arrival $clock]
  } else {
    set words [at_mean_arrival $clock]
  }
  set at [lsearch -exact $words -reference_pin]
  set pin [expr {$at < 0 ? "none (ideal clock)" : [get_full_name [lindex $words $at+1]]}]
  lappend ::classes::picks "$clock $pin"
  if {[info exists ::classes::top_means($clock)]} {
    lappend ::classes::picks "  $::classes::top_means($clock)"
  }
  return $words
}

set handle [open $sdc_file]
set text [read $handle]
close $handle
set calls [regsub -all {\[at_mean_arrival\s} $text {[reference_arrival } text]
set session_sdc [file rootname $report_file].sdc
set handle [open $session_sdc w]
puts -nonewline $handle $text
close $handle

set ::clock_tree_built 1
set sdc_log [file rootname $report_file].sdc.log
# OpenROAD's warnings go through its logger, which log_begin does not see
if {[info commands ::utl::teeFileBegin] ne ""} {
  utl::teeFileBegin $sdc_log
  read_sdc $session_sdc
  utl::teeFileEnd
} else {
  log_begin $sdc_log
  read_sdc $session_sdc
  log_end
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
# Timed as sign-off times a layout: on-chip variation with the SDC's derates,
# and recovery, removal and clock gating checks among the slacks
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  fail "the session's time unit is not the ps of the SDC"
}

# Flat, the lanes' own crossings are bounded by the lane's SDC, which the top's
# leaves to it: its clock-to-clock bounds are carried over, with rx_clk
# standing for every rx_clk_N, as in scripts/flat_timing.tcl. The lane's
# SDC may give a bound by one of its variables, which are read from its
# plain 'set NAME VALUE' lines.
set carried {}
if {$level eq "flat"} {
  namespace eval ::classes::lane_sdc {}
  set handle [open $lane_sdc]
  set lane_lines [split [read $handle] "\n"]
  close $handle
  foreach line $lane_lines {
    if {[regexp {^\s*set\s+(\w+)\s+(-?[0-9.]+|\[expr\s+\{[^\[\]]*\}\])\s*$} $line -> name value]} {
      namespace eval ::classes::lane_sdc [list set $name [namespace eval ::classes::lane_sdc [list subst $value]]]
    }
  }
  foreach line $lane_lines {
    if {![regexp {^\s*(set_max_delay|set_false_path)\s+(.*)-from \[get_clocks (\w+)\] -to \[get_clocks (\w+)\]\s*$} \
          $line -> command options from to]} {
      continue
    }
    set options [namespace eval ::classes::lane_sdc [list subst -nocommands [string trim $options]]]
    set ends [lmap clock [list $from $to] {expr {$clock eq "rx_clk" ? "rx_clk_*" : $clock}}]
    set flat_line "$command $options -from \[get_clocks [lindex $ends 0]\] -to \[get_clocks [lindex $ends 1]\]"
    eval $flat_line
    lappend carried $flat_line
  }
}
read_parasitics

# Parasitics of every driver. Outputs that drive nothing (spares, unused
# carry outputs) have none. A driver with only part of its net annotated has
# lost the part on the other side of a hierarchy boundary: OpenROAD's
# read_spef -path does that to every net between a lane and the top (the
# router's timer stitches them), and the flat timing is then wrong.
with_output_to_variable annotation {report_parasitic_annotation}
set unannotated [expr {[regexp {Found ([0-9]+) unannotated drivers} $annotation -> count] ? $count : "?"}]
set partial [expr {[regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> count] ? $count : "?"}]

# The timer's warnings of the SDC, one line for each line of it and message
set sdc_warnings {}
set handle [open $sdc_log]
foreach line [split [read $handle] "\n"] {
  if {![string match {\[WARNING STA-*} $line] && ![string match {Warning:*} $line]} continue
  set kind [regsub -all {'[^']*'} $line {'...'}]
  if {[dict exists $sdc_warnings $kind]} {
    dict set sdc_warnings $kind [list [lindex [dict get $sdc_warnings $kind] 0] [expr {[lindex [dict get $sdc_warnings $kind] 1] + 1}]]
  } else {
    dict set sdc_warnings $kind [list $line 1]
  }
}
close $handle

# Slack
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set timer_count ""
if {[info commands ::sta::endpoint_violation_count] ne ""} {
  set timer_count [sta::endpoint_violation_count max]
}
set timed_endpoints ""
catch {set timed_endpoints [llength [sta::endpoints]]}
set clock_periods {}
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
  lappend clock_periods "$clock [format %g [get_property [get_clocks $clock] period]] ps"
}

# Classes
# Every rule sees the worst path's start and end pins, the launching and
# capturing clocks and the cell at the end. The first rule that fits takes
# the path. 'lane' of a pin is the lane it lies in: at the lane level every
# cell pin; at the top a pin of a lane's view; flat a pin under a lane's
# instance. 'top name' is a pin's instance name outside the lanes.
set class_keys {scan ring gate bank_in bank_out hist_in hist_out readout mem_wrap lane_ports lane_logic other}
array set class_title {
  scan       "scan"
  ring       "ring"
  gate       "gate enables"
  bank_in    "bank top-to-lane"
  bank_out   "bank lane-to-top"
  hist_in    "histogram top-to-lane"
  hist_out   "histogram lane-to-top"
  readout    "readout"
  mem_wrap   "memory wrappers"
  lane_ports "lane ports"
  lane_logic "lane logic"
  other      "other"
}
array set class_rule {
  scan       "starts at a scan_in port or a lane's scan_out pin, or ends at a scan_out port, a lane's scan_in pin or a flop's SI pin, or starts or ends at a top cell named scan_*"
  ring       "launched or captured by ring_clk"
  gate       "ends at an ICG* cell's pin"
  bank_in    "starts at a top cell u_memN.u_bankB.* and ends in a lane"
  bank_out   "starts in a lane and ends at a top cell u_memN.u_bankB.*"
  hist_in    "starts at a top cell u_memN.u_histM.* and ends in a lane"
  hist_out   "starts in a lane and ends at a top cell u_memN.u_histM.*"
  readout    "starts or ends at a ro_* port of the top, a lane's ro_* pin or a top cell u_ro_arbiter.* (top_ro_arbiter and its top_ro_node)"
  mem_wrap   "starts or ends at a top cell u_memN.* (wrapper registers, gates, macros) and leaves no lane"
  lane_ports "lane alone: starts at an input port or ends at an output port; top and flat: starts or ends in a lane and leaves it (fb_*, gate_*, rx_*, resets)"
  lane_logic "lane alone: starts and ends at cell pins; flat: starts and ends in the same lane"
  other      "fits no rule above"
}
array set class_levels {
  scan {lane top flat} ring {lane top flat} gate {lane top flat} bank_in {top flat} bank_out {top flat}
  hist_in {top flat} hist_out {top flat} readout {top flat} mem_wrap {top flat}
  lane_ports {lane top flat} lane_logic {lane flat} other {lane top flat}
}
foreach key $disabled {
  if {$key ni $class_keys || $key eq "other"} {
    fail "CLASSES_DISABLE names $key, which is no rule (rules: [lrange $class_keys 0 end-1])"
  }
}

# A pin's name split into its lane (or "") and the name inside it or at the top
proc split_pin {name is_port} {
  if {$is_port} {
    return [list "" $name]
  }
  switch $::level {
    lane {
      return [list lane $name]
    }
    top {
      set instance [join [lrange [split $name /] 0 end-1] /]
      if {[dict exists $::lane_set $instance]} {
        return [list $instance [lindex [split $name /] end]]
      }
      return [list "" $name]
    }
    flat {
      set head [lindex [split $name /] 0]
      if {[dict exists $::lane_set $head] && [string first / $name] >= 0} {
        return [list $head [string range $name [string length $head]+1 end]]
      }
      return [list "" $name]
    }
  }
}

# The family of a pin: the cell's name, or a lane's pin or a port, with bits,
# indices and yosys cell suffixes dropped and lane and memory numbers made N
proc family {name is_port} {
  lassign [split_pin $name $is_port] lane inside
  if {!$is_port && !($::level eq "top" && $lane ne "")} {
    regsub {/[^/]*$} $name {} name
  }
  regsub -all {\$_[A-Z0-9_]+_} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {(u_[a-z_]+?)[0-9]+} $name {\1N} name
  regsub -all {_[0-9]+$} $name {_N} name
  return $name
}

proc classify {start end start_port end_port launch capture end_cell} {
  lassign [split_pin $start $start_port] start_lane start_name
  lassign [split_pin $end $end_port] end_lane end_name
  set end_pin [lindex [split $end /] end]
  set rules {
    scan {
      ($start_port && [string match scan_in* $start]) || ($end_port && [string match scan_out* $end])
      || ($::level eq "top" && $start_lane ne "" && [string match scan_out* $start_name])
      || ($::level eq "top" && $end_lane ne "" && [string match scan_in* $end_name])
      || (!$end_port && $end_pin eq "SI")
      || ($start_lane eq "" && !$start_port && [string match scan_* $start_name])
      || ($end_lane eq "" && !$end_port && [string match scan_* $end_name])
    }
    ring {$launch eq "ring_clk" || $capture eq "ring_clk"}
    gate {[string match ICG* $end_cell]}
    bank_in {$start_lane eq "" && [regexp {^u_mem[0-9]+\.u_bank[0-9]+\.} $start_name] && $end_lane ne ""}
    bank_out {$start_lane ne "" && $end_lane eq "" && [regexp {^u_mem[0-9]+\.u_bank[0-9]+\.} $end_name]}
    hist_in {$start_lane eq "" && [regexp {^u_mem[0-9]+\.u_hist[0-9]+\.} $start_name] && $end_lane ne ""}
    hist_out {$start_lane ne "" && $end_lane eq "" && [regexp {^u_mem[0-9]+\.u_hist[0-9]+\.} $end_name]}
    readout {
      $::level ne "lane" && (
        ($start_port && [string match ro_* $start]) || ($end_port && [string match ro_* $end])
        || ($start_lane ne "" && $::level eq "top" && [string match ro_* $start_name])
        || ($end_lane ne "" && $::level eq "top" && [string match ro_* $end_name])
        || ($start_lane eq "" && [string match u_ro_arbiter.* $start_name])
        || ($end_lane eq "" && [string match u_ro_arbiter.* $end_name]))
    }
    mem_wrap {
      $start_lane eq "" && $end_lane eq ""
      && ([regexp {^u_mem[0-9]+\.} $start_name] || [regexp {^u_mem[0-9]+\.} $end_name])
    }
    lane_ports {
      ($::level eq "lane" && ($start_port || $end_port))
      || ($::level ne "lane" && $start_lane ne $end_lane)
    }
    lane_logic {
      ($::level eq "lane" && !$start_port && !$end_port)
      || ($::level eq "flat" && $start_lane ne "" && $start_lane eq $end_lane)
    }
  }
  foreach {key test} $rules {
    if {$key in $::disabled || $::level ni $::class_levels($key)} continue
    if {[expr $test]} {
      return $key
    }
  }
  return other
}

# The worst path of every endpoint (or of those below CLASSES_LIMIT), so
# that each class shows its worst slack, also where it meets. A path end
# object lives only until the timer searches again, so everything is read
# off here first.
set limit [expr {$timed_endpoints ne "" ? $timed_endpoints : 10000000}]
set paths [find_timing_paths -path_delay max -group_path_count [expr {max(1, $limit)}] -endpoint_path_count 1 \
  {*}[expr {$slack_limit ne "" ? [list -slack_max $slack_limit] : ""}] -sort_by_slack]
set worst {}
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack_limit ne "" && $slack >= $slack_limit} continue
  set end_pin [get_property $path endpoint]
  set end [get_full_name $end_pin]
  if {[dict exists $worst $end] && [lindex [dict get $worst $end] 0] <= $slack} continue
  dict set worst $end [list $slack $path]
}
set classes {}
set endpoint_lines {}
set classified 0
set overall_worst ""
set worst_paths {}
foreach key $class_keys {
  dict set classes $key [dict create count 0 near 0 tns 0.0 worst "" families {} clocks {}]
}
dict for {end item} $worst {
  lassign $item slack path
  set start_pin [get_property $path startpoint]
  set start [get_full_name $start_pin]
  set end_pin [get_property $path endpoint]
  set start_port [get_property $start_pin is_port]
  set end_port [get_property $end_pin is_port]
  set launch [expr {[catch {get_name [get_property $path startpoint_clock]} name] ? "none" : $name}]
  set capture [expr {[catch {get_name [get_property $path endpoint_clock]} name] ? "none" : $name}]
  set end_cell ""
  if {!$end_port} {
    catch {set end_cell [get_property [get_cells -of_objects $end_pin] ref_name]}
  }
  set key [classify $start $end $start_port $end_port $launch $capture $end_cell]
  # The class's record, updated by hand: dict with would bind its keys to
  # variables of this scope
  set record [dict get $classes $key]
  if {$slack < 0} {
    dict incr record count
    dict set record tns [expr {[dict get $record tns] + $slack}]
  } elseif {$slack < $near} {
    dict incr record near
  }
  set class_worst [dict get $record worst]
  if {$class_worst eq "" || $slack < [lindex $class_worst 0]} {
    dict set record worst [list $slack $path $start $end $launch $capture]
  }
  set families [dict get $record families]
  # The end's pin counts too: a flop's SI is another path than its D
  set end_family [family $end $end_port]
  if {!$end_port && !($level eq "top" && [lindex [split_pin $end 0] 0] ne "")} {
    append end_family /[lindex [split $end /] end]
  }
  set name "[family $start $start_port] -> $end_family"
  if {[dict exists $families $name]} {
    lassign [dict get $families $name] count family_worst
    dict set families $name [list [incr count] [expr {min($family_worst, $slack)}]]
  } else {
    dict set families $name [list 1 $slack]
  }
  dict set record families $families
  set pairs [dict get $record clocks]
  dict incr pairs "$launch -> $capture"
  dict set record clocks $pairs
  dict set classes $key $record
  incr classified
  if {$overall_worst eq "" || $slack < $overall_worst} {
    set overall_worst $slack
  }
  if {$slack < $near} {
    lappend endpoint_lines [list $slack $key $end $start $launch $capture]
  }
}
unset worst

# The points of each class's worst path
proc describe_points {path} {
  set points {}
  foreach point [get_property $path points] {
    # The router's timer can hand back a point that has lost its pin
    if {[catch {get_property $point pin} pin]} {
      continue
    }
    set cell ""
    set is_port [get_property $pin is_port]
    if {!$is_port} {
      catch {set cell [get_property [get_cells -of_objects $pin] ref_name]}
    }
    lappend points [list [get_full_name $pin] $is_port [get_property $pin direction] \
      [get_property $point arrival] $cell]
  }
  return $points
}
set class_points {}
foreach key $class_keys {
  set item [dict get $classes $key worst]
  if {$item ne ""} {
    dict set class_points $key [describe_points [lindex $item 1]]
  }
}
unset paths

# The timer's own report of a path, for its clocks and its check
proc path_report {end slack} {
  set objects [get_pins -quiet $end]
  if {![llength $objects]} {
    set objects [get_ports -quiet $end]
  }
  with_output_to_variable text [list report_checks -path_delay max -to $objects \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack -format full -digits 3]
  # The first path of the report whose slack matches
  set blocks [regexp -all -inline {Startpoint:.*?slack \((?:VIOLATED|MET)\)} $text]
  foreach block $blocks {
    if {[regexp {(-?[0-9.]+)\s+slack \(} $block -> value] && abs($value - $slack) < 0.01} {
      return $block
    }
  }
  return [lindex $blocks 0]
}

proc report_numbers {block} {
  set numbers [dict create]
  set side launch
  foreach line [split $block "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(.*?)\s*$} $line -> delay time what]} {
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(?:[v^]\s+)?(.*?)\s*$} $line -> time what]} {
      set delay ""
    } else {
      continue
    }
    switch -regexp -matchvar match -- $what {
      {^clock (\S+) \((rise|fall) edge\)$} {
        dict set numbers $side.clock [lindex $match 1]
        dict set numbers $side.edge $time
      }
      {^clock network delay} {
        dict set numbers $side.latency $delay
        dict set numbers $side.at $time
      }
      {^input external delay$} {
        dict set numbers input_delay $delay
        dict set numbers input_at $time
      }
      {^output external delay$} { dict set numbers output_delay [expr {-$delay}] }
      {^data arrival time$} {
        if {$side eq "launch"} {
          dict set numbers arrival $time
        }
        set side capture
      }
      {^clock uncertainty$} { dict set numbers uncertainty [expr {-$delay}] }
      {^clock reconvergence pessimism$} { dict set numbers crpr $delay }
      {^library (setup|recovery) time$} { dict set numbers check [list "[lindex $match 1] time" [expr {-$delay}]] }
      {^clock gating setup time$} { dict set numbers check [list "clock gating setup" [expr {-$delay}]] }
      {^max_delay$} { dict set numbers max_delay $delay }
      {^data required time$} { dict set numbers required $time }
      {^slack} { dict set numbers slack $time }
    }
  }
  return $numbers
}

proc get {numbers key {default ""}} {
  return [expr {[dict exists $numbers $key] ? [dict get $numbers $key] : $default}]
}

# The summary of a path: what it is made of and what limits it
proc summarize {key item points numbers} {
  lassign $item slack path start end launch capture
  set lines {}
  set edge [get $numbers launch.edge 0.0]
  set launch_latency [get $numbers launch.latency ""]
  # Where the data leaves: at the input delay's end (which counts from its
  # reference pin's clock arrival), else at the launching clock pin
  set launch_at [get $numbers input_at [get $numbers launch.at $edge]]
  # The first point's delay is the launching cell's arc (or a port's driver)
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set biggest_wire {0.0 "" ""}
  set biggest_cell {0.0 "" ""}
  set previous ""
  set first_arc 0.0
  foreach point $points {
    lassign $point name is_port direction arrival cell
    if {$previous eq ""} {
      set first_arc [expr {$arrival - $launch_at}]
      set delay $first_arc
      set kind cell
      set first_cell $cell
    } else {
      set delay [expr {$arrival - [lindex $previous 3]}]
      set kind [expr {($is_port || $direction eq "input") ? "wire" : "cell"}]
      if {$kind eq "cell"} {
        incr cells
      }
    }
    if {$kind eq "cell"} {
      set cell_delay [expr {$cell_delay + $delay}]
      if {$delay > [lindex $biggest_cell 0]} {
        set biggest_cell [list $delay $name $cell]
      }
    } else {
      set wire_delay [expr {$wire_delay + $delay}]
      if {$delay > [lindex $biggest_wire 0]} {
        set biggest_wire [list $delay [lindex $previous 0] $name]
      }
    }
    set previous $point
  }
  set data [expr {$cell_delay + $wire_delay}]
  set share [expr {$data > 0 ? 100.0 * $cell_delay / $data : 0.0}]
  set start_cell [lindex $points 0 4]
  set end_cell [lindex $points end 4]
  lappend lines [format "  %s -> %s" $start $end]
  lappend lines [format "  clocks %s -> %s; %d cell%s after the start; data path %.1f ps: cells %.1f ps (%.0f%%), wires %.1f ps (%.0f%%)" \
    $launch $capture $cells [expr {$cells == 1 ? "" : "s"}] $data $cell_delay $share $wire_delay [expr {100.0 - $share}]]
  # Clocks
  set capture_edge [get $numbers capture.edge ""]
  set capture_latency [get $numbers capture.latency ""]
  set clock_line "  launch clock"
  if {$launch_latency ne ""} {
    append clock_line [format " at %.1f ps (edge %.1f + tree %.1f)" [expr {$edge + $launch_latency}] $edge $launch_latency]
  } else {
    append clock_line " not counted"
  }
  if {[dict exists $numbers input_delay]} {
    append clock_line [format ", input delay %.1f ps to %.1f ps" [get $numbers input_delay] [get $numbers input_at]]
  }
  append clock_line "; capture clock"
  if {$capture_latency ne ""} {
    append clock_line [format " at %.1f ps (edge %.1f + tree %.1f)" [expr {$capture_edge + $capture_latency}] \
      $capture_edge $capture_latency]
  } elseif {[dict exists $numbers max_delay]} {
    append clock_line [format " not counted, max_delay %.1f ps" [get $numbers max_delay]]
  } else {
    append clock_line " not counted"
  }
  if {[dict exists $numbers output_delay] && abs([get $numbers output_delay]) >= 0.05} {
    append clock_line [format ", output delay %.1f ps" [get $numbers output_delay]]
  }
  lappend lines $clock_line
  set check_line "  "
  set check [get $numbers check ""]
  if {$check ne ""} {
    append check_line [format "%s %.1f ps, " [lindex $check 0] [lindex $check 1]]
  }
  append check_line [format "uncertainty %.1f ps, pessimism removed %.1f ps; required %.1f ps, arrival %.1f ps" \
    [get $numbers uncertainty 0.0] [get $numbers crpr 0.0] [get $numbers required 0.0] [get $numbers arrival 0.0]]
  lappend lines $check_line
  lappend lines [format "  largest cell %.1f ps at %s (%s); largest wire %.1f ps, %s to %s" \
    [lindex $biggest_cell 0] [lindex $biggest_cell 1] \
    [expr {[lindex $biggest_cell 2] eq "" ? "port's driver" : [lindex $biggest_cell 2]}] \
    [lindex $biggest_wire 0] [lindex $biggest_wire 1] [lindex $biggest_wire 2]]

  # What limits it, the first of these that holds
  set skew ""
  if {$launch_latency ne "" && $capture_latency ne ""} {
    set skew [expr {$capture_latency - $launch_latency + [get $numbers crpr 0.0]}]
  }
  set period [expr {$capture_edge ne "" && $capture_edge > $edge ? $capture_edge - $edge : ""}]
  set bound period
  if {$period eq "" && [dict exists $numbers max_delay]} {
    set period [get $numbers max_delay]
    set bound bound
  }
  set causes {}
  if {[string match fake* $start_cell]} {
    lappend causes [format "the memory's access time: %s clock to output %.1f ps of the %.1f ps data path" \
      $start_cell $first_arc $data]
  }
  if {[string match fake* $end_cell] && [lindex $check 1] ne "" && [lindex $check 1] > 40} {
    lappend causes [format "the memory's input setup of %.1f ps" [lindex $check 1]]
  }
  if {[string match vtm_lane* $start_cell]} {
    lappend causes [format "the lane's own path behind its output pin: %.1f ps from the lane's clock pin, in its view" $first_arc]
  }
  if {[string match vtm_lane* $end_cell] && [lindex $check 1] ne "" && [lindex $check 1] > 40} {
    lappend causes [format "the lane's own path behind its input pin: %.1f ps of setup in its view" [lindex $check 1]]
  }
  foreach side {input_delay output_delay} {
    if {[dict exists $numbers $side] && $period ne "" && [get $numbers $side] > 0.3 * $period} {
      lappend causes [format "the port's budget: %s %.1f ps of the %.1f ps %s" [string map {_ " "} $side] \
        [get $numbers $side] $period $bound]
    }
  }
  # At a port the other clock is that of the budget's reference pin, which
  # the budget already counts
  set at_port [expr {[dict exists $numbers input_delay] || [dict exists $numbers output_delay]}]
  if {$skew ne "" && $skew < -15 && !$at_port} {
    lappend causes [format "clock skew: the capturing clock arrives %.1f ps before the launching one" [expr {-$skew}]]
  }
  if {$data > 0 && ([lindex $biggest_wire 0] > 0.2 * $data || $wire_delay > 0.35 * $data)} {
    lappend causes [format "a long wire: %.1f ps from %s to %s, wires %.0f%% of the data path" \
      [lindex $biggest_wire 0] [lindex $biggest_wire 1] [lindex $biggest_wire 2] [expr {100.0 - $share}]]
  }
  if {$cells >= 10} {
    lappend causes [format "logic depth: %d cells, %.0f%% of the data path in cells" $cells $share]
  } elseif {$data > 0 && $share >= 75} {
    lappend causes [format "slow cells: %d cells after the start, %.0f%% of the data path, the largest %.1f ps at %s" \
      $cells $share [lindex $biggest_cell 0] [lindex $biggest_cell 1]]
  }
  if {[dict exists $numbers max_delay] && ![dict exists $numbers capture.latency]} {
    lappend causes [format "the crossing's bound: max_delay %.1f ps, clock latency not counted" [get $numbers max_delay]]
  }
  if {![llength $causes]} {
    lappend causes "no single cause: cells and wires in about equal parts"
  }
  lappend lines "  limited by [lindex $causes 0]"
  foreach cause [lrange $causes 1 end] {
    lappend lines "    also $cause"
  }
  return $lines
}

set summaries {}
set path_texts {}
foreach key $class_keys {
  set item [dict get $classes $key worst]
  if {$item eq ""} continue
  lassign $item slack path start end
  set block [path_report $end $slack]
  set numbers [report_numbers $block]
  if {![dict exists $numbers slack] || abs([dict get $numbers slack] - $slack) > 0.01} {
    set found [expr {[dict exists $numbers slack] ? [dict get $numbers slack] : "none"}]
    puts "note  the timer's report of $end shows slack $found, the path end $slack"
  }
  dict set summaries $key [summarize $key $item [dict get $class_points $key] $numbers]
  lappend path_texts "$class_title($key): $block"
}

# Counts must add up
set count_sum 0
set tns_sum 0.0
foreach key $class_keys {
  incr count_sum [dict get $classes $key count]
  set tns_sum [expr {$tns_sum + [dict get $classes $key tns]}]
}
set problems {}
if {$level eq "flat" && $partial ne "?" && $partial > 0} {
  lappend problems "$partial drivers have parasitics on part of their net only, which the flat design's nets across the lanes' boundaries lose in $tool; time it in the router"
}
if {$timer_count ne "" && $timer_count != $count_sum} {
  lappend problems "the classes hold $count_sum failing endpoints, the timer counts $timer_count"
}
if {abs($tns_sum - $tns) > 0.05 + 1e-6 * abs($tns)} {
  lappend problems [format "the classes' negative slack adds up to %.1f ps, the timer's total is %.1f ps" $tns_sum $tns]
}
set endpoint_lines [lsort -real -index 0 $endpoint_lines]
if {$classified && abs($overall_worst - $wns) > 0.01} {
  lappend problems [format "the worst classified endpoint has %.3f ps, the timer's worst slack is %.3f ps" \
    $overall_worst $wns]
}
if {!$classified && $timed_endpoints ne "" && $timed_endpoints > 0} {
  lappend problems "no endpoint was classified of the $timed_endpoints that the timer times"
}

# Report
array set level_title {lane "vtm_lane alone" top "vtm_top with the lane's timing views" flat "vtm_top flat, with the lanes' netlists"}
set out [open $report_file.new w]
puts $out "Endpoint classes of $level_title($level), setup at $corner"
puts $out "timer: $tool (OpenSTA [expr {[catch {sta::version} v] ? "?" : $v}]), propagated clocks, on-chip variation with the SDC's derates, recovery, removal and clock gating checks"
puts $out "inputs [join $inputs {, }]"
puts $out "libraries [join [lmap lib $libs {file tail $lib}] {, }]"
puts $out "parasitics: $unannotated drivers without any (outputs that drive nothing), $partial with part of their net only"
puts $out "clocks [join $clock_periods {, }]"
puts $out "reference pins of the port budgets ($calls calls of at_mean_arrival in [file tail $sdc_file])"
foreach line $::classes::picks {
  puts $out "  $line"
}
if {$level eq "flat"} {
  puts $out "lanes [join $lanes { }], the lane's parasitics under each; bounds carried from [file tail $lane_sdc]:"
  foreach line $carried {
    puts $out "  $line"
  }
}
dict for {kind item} $sdc_warnings {
  lassign $item line count
  puts $out "note  $line[expr {$count > 1 ? " (and [expr {$count - 1}] more alike)" : ""}]"
}
if {[llength $disabled]} {
  puts $out "note  rules left out for a test: $disabled"
}
puts $out ""
puts $out [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints%s" $wns $tns $count_sum \
  [expr {$timed_endpoints ne "" ? " of $timed_endpoints timed" : ""}]]
puts $out ""
puts $out "$classified endpoints by the class of their worst path[expr {$slack_limit ne "" ? " (those below [format %g $slack_limit] ps)" : ""}]: the failing ones"
puts $out "(below 0 ps), their negative slack, the class's worst slack, and the endpoints that meet by less than [format %g $near] ps"
puts $out [format "%-24s %8s %11s %10s %9s" class failing "TNS ps" "worst ps" "0-[format %g $near] ps"]
foreach key $class_keys {
  if {$level ni $class_levels($key)} continue
  set count [dict get $classes $key count]
  set item [dict get $classes $key worst]
  puts $out [format "%-24s %8d %11.1f %10s %9d" $class_title($key) $count [dict get $classes $key tns] \
    [expr {$item eq "" ? "-" : [format %.1f [lindex $item 0]]}] [dict get $classes $key near]]
}
set near_sum 0
foreach key $class_keys {
  incr near_sum [dict get $classes $key near]
}
puts $out [format "%-24s %8d %11.1f %10s %9d" total $count_sum $tns_sum \
  [expr {$classified ? [format %.1f $overall_worst] : "-"}] $near_sum]
puts $out [format "%-24s %8s %11.1f %10.1f" timer [expr {$timer_count eq "" ? "?" : $timer_count}] $tns $wns]

puts $out ""
puts $out "Rules, in order; the first that fits the endpoint's worst path takes it"
set number 0
foreach key $class_keys {
  if {$level ni $class_levels($key)} continue
  puts $out [format "%3d %-22s %s" [incr number] $class_title($key) $class_rule($key)]
}

puts $out ""
puts $out "Worst path of each class"
foreach key $class_keys {
  if {![dict exists $summaries $key]} continue
  set item [dict get $classes $key worst]
  puts $out ""
  puts $out [format "%s: %d failing, worst %.1f ps%s" $class_title($key) [dict get $classes $key count] [lindex $item 0] \
    [expr {[lindex $item 0] >= 0 ? " (meets)" : ""}]]
  foreach line [dict get $summaries $key] {
    puts $out $line
  }
  # The worst families first
  set families [lsort -stride 2 -index {1 1} -real [dict get $classes $key families]]
  set shown [lrange $families 0 15]
  set more [expr {([llength $families] - [llength $shown]) / 2}]
  puts $out "  start -> end families, the worst first (endpoints, worst ps): [join [lmap {name numbers} $shown {format "%s %d (%.1f)" $name {*}$numbers}] {; }][expr {$more ? "; $more more" : ""}]"
  set clocks [lrange [lsort -stride 2 -index 1 -integer -decreasing [dict get $classes $key clocks]] 0 11]
  puts $out "  clocks: [join [lmap {name count} $clocks {string cat "$name $count"}] {; }]"
}

foreach problem $problems {
  puts $out ""
  puts $out "FAIL  $problem"
}
set elapsed [expr {([clock milliseconds] - $started) / 1000.0}]
set peak ""
catch {
  set handle [open /proc/self/status]
  regexp {VmHWM:\s+([0-9]+) kB} [read $handle] -> peak
  close $handle
  set peak [format ", peak memory %.1f GB" [expr {$peak / 1048576.0}]]
}
puts $out ""
puts $out [format "endpoint_classes %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints, %.0f s%s" \
  $level $wns $tns $count_sum $elapsed $peak]
close $out

set out [open [file rootname $report_file].tsv.new w]
puts $out [join {slack_ps class endpoint startpoint launch_clock capture_clock} \t]
foreach line $endpoint_lines {
  lassign $line slack key end start launch capture
  puts $out [join [list [format %.3f $slack] $key $end $start $launch $capture] \t]
}
close $out
set out [open [file rootname $report_file].paths.txt w]
puts $out "Worst path of each class, as the timer reports it"
foreach text $path_texts {
  puts $out ""
  puts $out $text
}
close $out

file rename -force [file rootname $report_file].tsv.new [file rootname $report_file].tsv
if {[llength $problems]} {
  file rename -force $report_file.new $report_file.failed
  set handle [open $report_file.failed]
  puts [read $handle]
  close $handle
  fail "the classes do not add up, see $report_file.failed"
}
file rename -force $report_file.new $report_file
set handle [open $report_file]
puts [read $handle]
close $handle
