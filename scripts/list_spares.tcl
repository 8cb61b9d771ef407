# Spare cells of a placed or routed level, by region, against their map

if {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
} elseif {[info exists ::env(DEF)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
} else {
  puts "list_spares: FAIL give DATABASE, or DEF with LEFS"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Map
set spares {}
set channel [open $::env(SPARE_MAP)]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 7} {
    puts "list_spares: FAIL unread line in $::env(SPARE_MAP): $line"
    exit 1
  }
  dict set spares [lindex $fields 0] [lrange $fields 1 4]
}
close $channel
if {![dict size $spares]} {
  lappend failures "the map lists no spares"
}

# Spares taken by a metal fix
# SPARE_TAKEN names the fix's patch report, with a row for each pin of each
# spare that the fix took and "-" as the net of an open pin. Without it no
# spare is taken and every spare must stay apart from logic.
set taken {}
if {[info exists ::env(SPARE_TAKEN)]} {
  set channel [open $::env(SPARE_TAKEN)]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 2]]
        || ![string is double -strict [lindex $fields 3]]} {
      puts "list_spares: FAIL unread line in $::env(SPARE_TAKEN): $line"
      exit 1
    }
    lassign $fields name cell x y pin net
    if {![dict exists $taken $name]} {
      dict set taken $name [dict create cell $cell x $x y $y pins {}]
    } elseif {[dict get $taken $name cell] ne $cell || [dict get $taken $name x] != $x || [dict get $taken $name y] != $y} {
      lappend failures "$name has more than one cell or place in the patch report"
    }
    if {[dict exists $taken $name pins $pin]} {
      lappend failures "$name/$pin is in the patch report twice"
    }
    dict set taken $name pins $pin $net
  }
  close $channel
}

# Clocks that must have spare flops
set needed_clocks [expr {[info exists ::env(SPARE_CLOCKS)] ? $::env(SPARE_CLOCKS) : ""}]

# Ports behind a clock net, through the tree's buffers and inverters, clock
# gates, delay cells and the root muxes
proc clock_sources {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG|AO22)} [[$driver getMaster] getName]]} {
        continue
      }
      foreach input [$driver getITerms] {
        set mterm [$input getMTerm]
        if {[$input getNet] ne "NULL" && [$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Regions
# Bands between the edges of the blocks' halos: a band free of blocks is one
# region, a band of blocks gives one for each space between them, and a band
# lower than a row none.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set blocks {}
set edges [list [$core yMin] [$core yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
  set outline [list [expr {[$box xMin] - [lindex $margins 0]}] [expr {[$box yMin] - [lindex $margins 1]}] \
    [expr {[$box xMax] + [lindex $margins 2]}] [expr {[$box yMax] + [lindex $margins 3]}]]
  lappend blocks $outline
  foreach y [list [lindex $outline 1] [lindex $outline 3]] {
    if {$y > [$core yMin] && $y < [$core yMax]} {
      lappend edges $y
    }
  }
}
set edges [lsort -integer -unique $edges]

set bands {}
foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
  set kind [expr {$y1 - $y0 < $row_height ? "sliver" : "free"}]
  foreach outline $blocks {
    if {$kind eq "free" && [lindex $outline 1] < $y1 && [lindex $outline 3] > $y0} {
      set kind blocks
    }
  }
  if {[llength $bands] && [lindex $bands end 2] eq $kind} {
    lset bands end 1 $y1
  } else {
    lappend bands [list $y0 $y1 $kind]
  }
}

set regions {}
set number 0
foreach band $bands {
  lassign $band y0 y1 kind
  if {$kind eq "sliver"} {
    continue
  }
  if {$kind eq "free"} {
    dict set regions band$number [list [$core xMin] $y0 [$core xMax] $y1]
  } else {
    set spans [lmap outline $blocks {
      if {[lindex $outline 1] >= $y1 || [lindex $outline 3] <= $y0} continue
      list [lindex $outline 0] [lindex $outline 2]
    }]
    set x [$core xMin]
    set gap 0
    foreach span [concat [lsort -integer -index 0 $spans] [list [list [$core xMax] [$core xMax]]]] {
      if {[lindex $span 0] > $x} {
        dict set regions band${number}_gap$gap [list $x $y0 [lindex $span 0] $y1]
        incr gap
      }
      set x [expr {max($x, [lindex $span 1])}]
    }
  }
  incr number
}

proc region_of {regions x y} {
  dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return ""
}

# Cells of the design
# Taps, fill and decaps are left out.
set cells {}
set outside 0
set named {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend named [$inst getName]
    continue
  }
  set box [$inst getBBox]
  set region [region_of $regions [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$region eq ""} {
    incr outside
  } else {
    dict incr cells $region
  }
}
foreach name $named {
  if {![dict exists $spares $name]} {
    lappend failures "$name is not in the map (renamed or added)"
  }
}

# Each spare: present, unchanged, placed in its region, and apart from logic
# A flop's clock pin is the one pin that may share a net with logic, and it
# must be on a driven clock net that leads back to the port of the flop's
# clock in the map. Only the tie cells drive other spares. A spare that is
# not in the map is reported once, by its name. A taken spare must stand where
# the patch report puts it, with each pin on the net that the report gives,
# and the output of a taken spare counts as logic for the others.
set found {}
set kinds {}
set spare_flops {}
set taken_pins {}
set taken_count 0
dict for {name entry} $spares {
  lassign $entry cell region cluster clock
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "$name ($cell) is missing or renamed"
    continue
  }
  set master [$inst getMaster]
  if {[$master getName] ne $cell} {
    lappend failures "$name is now [$master getName], not $cell"
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend failures "$name is unplaced"
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set home [region_of $regions $x $y]
  if {$home ne $region} {
    lappend failures [format "%s stands in %s at (%.2f, %.2f) um, not in %s" $name \
      [expr {$home eq "" ? "no region" : $home}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $region]
  }

  if {[dict exists $taken $name]} {
    set listed [dict get $taken $name]
    if {[dict get $listed cell] ne $cell} {
      lappend failures "$name is [dict get $listed cell] in the patch report and $cell in the map"
    }
    lassign [$inst getLocation] left bottom
    set listed_left [expr {round([dict get $listed x] * $dbu)}]
    set listed_bottom [expr {round([dict get $listed y] * $dbu)}]
    if {$left != $listed_left || $bottom != $listed_bottom} {
      lappend failures [format "%s stands at (%.3f, %.3f) um, not at (%.3f, %.3f) um as in the patch report" $name \
        [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
        [expr {double($listed_left) / $dbu}] [expr {double($listed_bottom) / $dbu}]]
    }
    set pins [dict get $listed pins]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
      lappend taken_pins [list $name [$master getName] [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] $pin $net]
      set where [expr {$net eq "-" ? "open" : "on $net"}]
      if {![dict exists $pins $pin]} {
        lappend failures "$name/$pin is $where and not in the patch report"
      } elseif {[dict get $pins $pin] ne $net} {
        set listed_net [dict get $pins $pin]
        lappend failures "$name/$pin is $where, not [expr {$listed_net eq "-" ? "open" : "on $listed_net"}] as in the patch report"
      }
      dict unset pins $pin
    }
    foreach pin [dict keys $pins] {
      lappend failures "$name has no pin $pin, which the patch report lists"
    }
    incr taken_count
    continue
  }

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      if {[$mterm getIoType] ne "OUTPUT"} {
        lappend failures "$name/$pin is open"
      }
      continue
    }
    if {[$mterm getSigType] eq "CLOCK"} {
      set sources [clock_sources $net]
      set reached [expr {$clock in $sources}]
      if {$clock eq "-"} {
        lappend failures "$name is a flop with no clock in the map"
      } elseif {!$reached} {
        lappend failures "$name/$pin leads back to [expr {[llength $sources] ? [join $sources {, }] : "no port"}], not to $clock"
      }
      dict lappend spare_flops $clock [list $name $region [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [$net getName] $reached]
      set driven [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driven 1
          if {[dict exists $spares [[$other getInst] getName]]} {
            lappend failures "$name/$pin is on [$net getName], a net of the spares"
          }
        }
      }
      if {!$driven} {
        lappend failures "$name/$pin is on [$net getName], which nothing drives"
      }
      continue
    }
    if {[llength [$net getBTerms]]} {
      lappend failures "$name/$pin reaches port [[lindex [$net getBTerms] 0] getName]"
    }
    foreach other [$net getITerms] {
      set owner [[$other getInst] getName]
      if {![string match spare_* $owner]} {
        lappend failures "$name/$pin is on [$net getName] with $owner/[[$other getMTerm] getName]"
      } elseif {[dict exists $taken $owner] && [$other isOutputSignal]} {
        lappend failures "$name/$pin is on [$net getName] with $owner/[[$other getMTerm] getName], a taken spare"
      } elseif {[$mterm getIoType] eq "OUTPUT" && ![string match *tie* $name] && $other ne $iterm} {
        lappend failures "$name/$pin drives $owner/[[$other getMTerm] getName]"
      }
    }
  }
  if {$clock ne "-" && [$inst findITerm CLK] eq "NULL"} {
    lappend failures "$name has no clock pin, but the map gives it $clock"
  }
  dict lappend found $region $name
  dict incr kinds $cell
}
foreach name [dict keys $taken] {
  if {![dict exists $spares $name]} {
    lappend failures "$name is in the patch report and not in the map"
  }
}

# Every clock named as needing them has spare flops
set clocked {}
dict for {clock flops} $spare_flops {
  dict set clocked $clock [llength [lsearch -all -exact -index 5 $flops 1]]
}
foreach clock $needed_clocks {
  if {![dict exists $clocked $clock] || ![dict get $clocked $clock]} {
    lappend failures "$clock needs spare flops and has none on its tree"
  }
}

# Every region with cells holds spares
dict for {region count} $cells {
  if {![dict exists $found $region]} {
    lappend failures "region $region has $count cells and no spare"
  }
}

# Report
set lines {}
lappend lines [format "%-16s %9s %9s %9s %9s %8s %7s %7s" region "x0 (um)" "y0 (um)" "x1 (um)" "y1 (um)" cells spares share]
set total_cells $outside
set total_spares 0
dict for {region box} $regions {
  set count [expr {[dict exists $cells $region] ? [dict get $cells $region] : 0}]
  set placed [expr {[dict exists $found $region] ? [llength [dict get $found $region]] : 0}]
  incr total_cells $count
  incr total_spares $placed
  lappend lines [format "%-16s %9.2f %9.2f %9.2f %9.2f %8d %7d %6.2f%%" $region {*}[lmap value $box {
    expr {double($value) / $dbu}}] $count $placed [expr {100.0 * $placed / max(1, $count + $placed)}]]
}
lappend lines [format "%-56s %8d %7d %6.2f%%" "all, $outside cells outside the regions" $total_cells $total_spares \
  [expr {100.0 * $total_spares / max(1, $total_cells + $total_spares)}]]
lappend lines ""
lappend lines "spares by cell"
dict for {cell count} $kinds {
  lappend lines [format "  %-24s %5d" $cell $count]
}
lappend lines ""
lappend lines "spare flops by clock (tree: the clock pin leads back to the clock's port)"
lappend lines [format "  %-40s %-10s %-16s %9s %9s  %-4s %s" flop clock region "x (um)" "y (um)" tree "clock net"]
dict for {clock flops} $spare_flops {
  foreach flop $flops {
    lassign $flop name region x y net reached
    lappend lines [format "  %-40s %-10s %-16s %9.2f %9.2f  %-4s %s" $name $clock $region $x $y \
      [expr {$reached ? "yes" : "no"}] $net]
  }
}
lappend lines ""
lappend lines [format "  %-10s %6s %6s  %s" clock flops tree needed]
foreach clock [lsort -unique [concat $needed_clocks [dict keys $spare_flops]]] {
  lappend lines [format "  %-10s %6d %6d  %s" $clock \
    [expr {[dict exists $spare_flops $clock] ? [llength [dict get $spare_flops $clock]] : 0}] \
    [expr {[dict exists $clocked $clock] ? [dict get $clocked $clock] : 0}] [expr {$clock in $needed_clocks ? "yes" : "no"}]]
}
if {[info exists ::env(SPARE_TAKEN)]} {
  lappend lines ""
  lappend lines "spares taken by the patch, as placed and connected"
  lappend lines [format "  %-40s %-24s %9s %9s  %-4s %s" spare cell "x (um)" "y (um)" pin net]
  foreach row $taken_pins {
    lappend lines [format "  %-40s %-24s %9.3f %9.3f  %-4s %s" {*}$row]
  }
}
lappend lines ""
foreach failure $failures {
  lappend lines "FAIL $failure"
}
set taken_note [expr {[info exists ::env(SPARE_TAKEN)] ? " $taken_count taken by the patch," : ""}]
set flop_counts [lmap clock [dict keys $clocked] {string cat $clock " " [dict get $clocked $clock]}]
lappend lines "list_spares: [expr {[llength $failures] ? "FAIL, [llength $failures] faults" : "PASS"}],\
[dict size $spares] spares in the map, $total_spares found in [dict size $found] of [dict size $regions] regions,$taken_note\
spare flops on their trees: [expr {[llength $flop_counts] ? [join $flop_counts {, }] : "none"}]"
set text [join $lines "\n"]
puts $text
if {[info exists ::env(SPARE_REPORT)]} {
  set channel [open $::env(SPARE_REPORT) w]
  puts $channel $text
  close $channel
}
exit [expr {[llength $failures] > 0}]
