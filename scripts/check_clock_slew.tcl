# Slew at every clock-tree pin of one level, one mode and one corner

set level $::env(SLEW_LEVEL)
set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set sdc_file $::env(SLEW_SDC)
set database $::env(SLEW_DATABASE)
set parasitics $::env(SLEW_PARASITICS)
set report_file $::env(SLEW_REPORT)
set title "clock slew $level $mode $corner"

set failures {}
set lines {}
set figures ""

proc fail {text} {
  global failures
  lappend failures "FAIL  $text"
}

# Report
# Every way out of the script writes it, so that a missing input still leaves
# a report that says why.
proc finish {} {
  global failures lines report_file title inputs level mode corner figures
  set handle [open $report_file w]
  puts $handle "Clock-path slew of $level, $mode mode, corner $corner"
  puts $handle "inputs [join $inputs {, }]"
  puts $handle "Slew in ps, the worse of rise and fall at each pin, against the SDC's set_max_transition -clock_path"
  puts $handle ""
  foreach line $lines {
    puts $handle $line
  }
  if {[llength $lines]} {
    puts $handle ""
  }
  foreach line $failures {
    puts $handle $line
  }
  set verdict [expr {[llength $failures] ? "FAIL" : "pass"}]
  puts $handle "$verdict  $title: $figures[llength $failures] failed items"
  close $handle

  set handle [open $report_file]
  puts [read $handle]
  close $handle
  exit [expr {[llength $failures] ? 1 : 0}]
}

# Inputs
set inputs {}
foreach file [concat [list $database $parasitics $sdc_file] $::env(SLEW_LIBS)] {
  if {![file exists $file]} {
    fail "$file does not exist"
    lappend inputs $file
  } elseif {$file ni $::env(SLEW_LIBS)} {
    lappend inputs "$file of [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S}]"
  }
}
if {[llength $failures]} {
  finish
}

# Design
# The parasitics go in before the SDC, whose port budgets count from the mean
# clock arrival, and again after it, since a load that the SDC sets is timed
# wrongly until then.
set steps {}
foreach lib $::env(SLEW_LIBS) {
  lappend steps [list read_liberty $lib]
}
lappend steps [list read_db $database] [list read_spef $parasitics] {set ::clock_tree_built 1} \
  [list read_sdc $sdc_file] {set_propagated_clock [all_clocks]} [list read_spef $parasitics]
foreach step $steps {
  if {[catch $step message]} {
    fail "[lindex $step 0] [lindex $step 1]: $message"
    finish
  }
}
if {![llength [all_clocks]]} {
  fail "the SDC defines no clock"
  finish
}

# Limits of the loaded constraints
# The timer writes back what it holds, so a later line of the SDC or a sourced
# file counts as the timer takes it. A limit without a path kind covers clock
# paths too. The written copy is removed again.
set written [file rootname $report_file].constraints.sdc
if {[catch {write_sdc -digits 4 $written} message]} {
  fail "the loaded constraints could not be written back: $message"
  finish
}
set handle [open $written]
set limits [dict create]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s*set_max_transition\s+(.*)$} $line -> rest]} {
    continue
  }
  if {![regexp {\[get_clocks\s+\{?([^\]\}]*)\}?\]} $rest -> names]} {
    continue
  }
  set options [regsub {\[get_clocks[^\]]*\]} $rest ""]
  if {[string match *-data_path* $options] && ![string match *-clock_path* $options]} {
    continue
  }
  if {![regexp {(?:^|\s)([0-9]+(?:\.[0-9]*)?)(?:\s|$)} $options -> value]} {
    fail "limit line not understood: $line"
    continue
  }
  set edges {}
  foreach edge {rise fall} {
    if {[string match *-$edge* $options]} {
      lappend edges $edge
    }
  }
  if {![llength $edges]} {
    set edges {rise fall}
  }
  foreach name $names {
    foreach edge $edges {
      if {![dict exists $limits $name $edge] || $value < [dict get $limits $name $edge]} {
        dict set limits $name $edge $value
      }
    }
  }
}
close $handle
file delete $written

set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach name $clock_names {
  set bare {}
  foreach edge {rise fall} {
    if {![dict exists $limits $name $edge]} {
      lappend bare $edge
    }
  }
  if {[llength $bare] == 2} {
    fail "the SDC sets no set_max_transition -clock_path on $name, so its tree cannot be judged"
  } elseif {[llength $bare]} {
    fail "the SDC sets no set_max_transition -clock_path on $name for $bare edges, so they cannot be judged"
  }
}

# Clock network
# We walk each clock's nets from its sources and pass through every cell whose
# output the timer sees the clock on: buffers, inverters, gates and muxes.
# Registers, latches, memories and partitions end the walk, as does a mux
# input that case analysis turns away. Names lose the escapes that the
# database keeps and the timer drops.
set block [ord::get_db_block]
set tree [dict create]
set clock_pin_count [dict create]
set drivers [dict create]
set unknown {}

proc timer_pin {name} {
  global unknown
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    lappend unknown $name
  }
  return $pin
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set pending {}
  foreach source [get_property $clock sources] {
    set source_name [get_full_name $source]
    set term [$block findBTerm $source_name]
    if {$term eq "NULL"} {
      set term [$block findITerm $source_name]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      fail "$name has a source $source_name with no net"
      continue
    }
    lappend pending [list [$term getNet] $source_name]
  }

  set seen [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending end] net driver
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    dict set drivers $driver 1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set instance [$term getInst]
      set instance_name [string map {\\ {}} [$instance getName]]
      set pin_name "$instance_name/[[$term getMTerm] getName]"
      set pin [timer_pin $pin_name]
      if {![llength $pin]} {
        continue
      }
      set passes 0
      set block_pin [[$instance getMaster] isBlock]
      if {!$block_pin} {
        foreach output [$instance getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          set output_name "$instance_name/[[$output getMTerm] getName]"
          set output_pin [timer_pin $output_name]
          if {[llength $output_pin] && [sta::is_clock $output_pin]} {
            set passes 1
            dict set tree $name $output_name [list $output_pin tree]
            lappend pending [list [$output getNet] $output_name]
          }
        }
      }
      dict set tree $name $pin_name [list $pin [expr {$passes ? "tree" : ($block_pin ? "block" : "end")}]]
    }
  }
}

if {[llength $unknown]} {
  fail "[llength [lsort -unique $unknown]] pins that the timer does not know, such as [lindex $unknown 0]"
}

# Every register clock pin that the timer clocks must lie on the walk. A
# partition's view lists all its clock pins for each clock that reaches one,
# so we keep those that the clock really arrives at. The lane's view has no
# register behind its rx_clk pin, so pins of blocks count as clock pins too.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set missed {}
  set clock_pins [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$name ni [lmap arriving [get_property $pin clocks] {get_name $arriving}]} {
      continue
    }
    dict set clock_pins [get_full_name $pin] 1
    if {![dict exists $tree $name [get_full_name $pin]]} {
      lappend missed [get_full_name $pin]
    }
  }
  if {[dict exists $tree $name]} {
    dict for {pin_name entry} [dict get $tree $name] {
      if {[lindex $entry 1] eq "block"} {
        dict set clock_pins $pin_name 1
      }
    }
  }
  dict set clock_pin_count $name [dict size $clock_pins]
  if {![dict size $clock_pins]} {
    fail "$name reaches no register, latch, memory or partition clock pin"
  } elseif {[llength $missed]} {
    fail "the walk of $name misses [llength $missed] of its clock pins, such as [lindex $missed 0]"
  }
}

# Parasitics of the tree's nets
# A driver without them would show a slew far too small.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "the parasitic annotation report could not be read"
} else {
  set bare {}
  foreach line [split $annotation "\n"] {
    set word [string trim $line]
    if {$word ne "" && ![string match Found* $word] && [dict exists $drivers $word]} {
      lappend bare $word
    }
  }
  if {[llength $bare]} {
    fail "[llength $bare] clock-tree drivers have no parasitics, such as [lindex $bare 0]"
  }
}

# Slews
set rows {}
lappend lines [format "%-10s %11s %7s %10s %6s %8s  %s" clock limit pins "clock pins" over worst "worst pin"]
foreach name $clock_names {
  if {![dict exists $tree $name]} {
    fail "no clock-tree pin found for $name"
    continue
  }
  set limit_rise [expr {[dict exists $limits $name rise] ? [dict get $limits $name rise] : ""}]
  set limit_fall [expr {[dict exists $limits $name fall] ? [dict get $limits $name fall] : ""}]
  set over 0
  set unread {}
  set worst_slew -1.0
  set worst_pin ""
  dict for {pin_name entry} [dict get $tree $name] {
    lassign $entry pin kind
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || max($rise, $fall) > 1e20} {
      lappend unread $pin_name
      continue
    }
    set slew [expr {max($rise, $fall)}]
    set excess {}
    if {$limit_rise ne ""} {
      lappend excess [expr {$rise - $limit_rise}]
    }
    if {$limit_fall ne ""} {
      lappend excess [expr {$fall - $limit_fall}]
    }
    set margin [expr {[llength $excess] ? -[tcl::mathfunc::max {*}$excess] : ""}]
    if {$margin ne "" && $margin < 0} {
      incr over
    }
    lappend rows [list $slew $name $pin_name $kind $rise $fall $margin]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $pin_name
    }
  }
  if {[llength $unread]} {
    fail "$name: the timer gives no slew at [llength $unread] pins, such as [lindex $unread 0]"
  }
  set limit_texts [lmap limit [list $limit_rise $limit_fall] {expr {$limit eq "" ? "none" : [format %.1f $limit]}}]
  set limit_text [expr {[lindex $limit_texts 0] eq [lindex $limit_texts 1] ? [lindex $limit_texts 0] : [join $limit_texts /]}]
  lappend lines [format "%-10s %11s %7d %10d %6d %8.1f  %s" $name $limit_text [dict size [dict get $tree $name]] \
    [dict get $clock_pin_count $name] $over $worst_slew $worst_pin]
  if {$over} {
    fail "$name: $over clock-tree pins over the limit of $limit_text ps, worst [format %.1f $worst_slew] ps at $worst_pin"
  }
}

set checked 0
set over_total 0
foreach row $rows {
  incr checked
  if {[lindex $row 6] ne "" && [lindex $row 6] < 0} {
    incr over_total
  }
}
if {[llength $rows]} {
  lassign [lindex [lsort -real -decreasing -index 0 $rows] 0] slew name pin_name
  set figures [format "%d pins, worst %.1f ps at %s (%s), %d over, " $checked $slew $pin_name $name $over_total]
}

lappend lines "" "Worst pins"
lappend lines [format "%8s %8s %8s %8s  %-10s %-5s %s" slew rise fall margin clock kind pin]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 19] {
  lassign $row slew name pin_name kind rise fall margin
  set margin_text [expr {$margin eq "" ? "-" : [format %.1f $margin]}]
  lappend lines [format "%8.1f %8.1f %8.1f %8s  %-10s %-5s %s" $slew $rise $fall $margin_text $name $kind $pin_name]
}

finish
