# vtm_top pins

source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set edges {south bottom north top west left east right}

foreach inst [$block getInsts] {
  if {[regexp {^u_lane(\d+)$} [$inst getName] -> index]} {
    set box [$inst getBBox]
    dict set lane_span $index [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    dict set lane_top $index [expr {double([$box yMax]) / $dbu}]
  }
}

# Bus widths, to split the lane buses eight ways
foreach bterm [$block getBTerms] {
  set base [regsub {\[\d+\]$} [$bterm getName] ""]
  dict incr width $base
}

# Ports by edge, then by group within the edge
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(\w+?)(?:\[(\d+)\])?$} $name -> base bit]} {
    error "port $name has an unexpected name"
  }
  set side ""
  dict for {candidate patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $candidate
      }
    }
  }
  if {$side eq ""} {
    error "port $name has no side in the settings"
  }
  if {$bit eq ""} {
    set bit 0
  }
  switch -glob -- $base {
    rx_* - fb_* {
      set lane [expr {$bit / ([dict get $width $base] / 8)}]
      set group lane$lane
    }
    ro_* {
      set group readout
    }
    core_clk - core_rst_n - scan_clk {
      set group root
    }
    ring_out_* {
      set group ring_return
    }
    ring_* {
      set group ring_entry
    }
    default {
      set group test
    }
  }
  dict lappend groups [list $side $group] $name
}

# Each group's stretch of its edge
set channel_west [lindex [dict get $lane_span 3] 1]
set channel_east [lindex [dict get $lane_span 4] 0]
set lane_row_top [dict get $lane_top 0]
dict for {key names} $groups {
  lassign $key side group
  switch -glob -- $group {
    lane* {
      lassign [dict get $lane_span [string range $group 4 end]] low high
    }
    readout {
      set low [expr {$die_width / 2 - $ro_pin_span / 2}]
      set high [expr {$die_width / 2 + $ro_pin_span / 2}]
    }
    root {
      set low $channel_west
      set high $channel_east
    }
    test {
      # Scan and test ports face the gate strip, whose rows their wires follow east
      set low $lane_row_top
      set high [expr {$lane_row_top + $gate_strip}]
    }
    ring_entry {
      set low [expr {$lane_row_top + $gate_strip}]
      set high [expr {$low + 40}]
    }
    ring_return {
      set low [expr {$die_height - 60}]
      set high $die_height
    }
  }
  set_io_pin_constraint -pin_names $names -region [dict get $edges $side]:$low-$high
}

# A build that keeps an earlier layout's pins puts each one where that
# layout's abstract has it, on the same layer and at the same size.
if {[info exists kept_pins_lef]} {
  set lef [read [open $kept_pins_lef]]
  set kept 0
  foreach {- name layer x1 y1 x2 y2} [regexp -all -inline \
      {PIN (\S+)\s+DIRECTION \w+ ;\s+USE SIGNAL ;\s+PORT\s+LAYER (\w+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $lef] {
    if {[$block findBTerm $name] eq "NULL"} {
      error "kept pin $name is not a port of the netlist"
    }
    # The shape goes in by its corners, since a centre at half a database
    # unit would round the 0.069 um west pins to 0.070.
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    $bpin setPlacementStatus PLACED
    incr kept
  }
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$kept != $signals} {
    error "$kept_pins_lef keeps $kept pins of the $signals signal ports"
  }
  puts "kept $kept pins from $kept_pins_lef"
} else {
  place_pins -hor_layers [dict get $pin_layers west] -ver_layers [dict get $pin_layers north]
}

write_db $build_dir/pins.odb
write_def $build_dir/pins.def
