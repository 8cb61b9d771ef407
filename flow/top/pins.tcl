# vtm_top pins

source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]

foreach inst [$block getInsts] {
  if {[regexp {^u_lane(\d+)$} [$inst getName] -> index]} {
    set box [$inst getBBox]
    dict set lane_span $index [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    dict set lane_top $index [expr {double([$box yMax]) / $dbu}]
  }
}

# Bus widths, to split the lane buses eight ways
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set base [regsub {\[\d+\]$} $name ""]
  dict incr width $base
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(\w+?)(?:\[(\d+)\])?$} $name -> base bit]} {
    error "port $name has an unexpected name"
  }
  if {$bit eq ""} {
    set bit 0
  }
  switch -glob -- $base {
    rx_* - fb_* {
      set lane [expr {$bit / ([dict get $width $base] / 8)}]
      dict lappend lane_pins [string range $base 0 1]$lane $name
    }
    ro_* {
      lappend ro_pins $name
    }
    core_clk - core_rst_n - scan_clk {
      lappend clock_pins $name
    }
    ring_out_* {
      lappend ring_out_pins $name
    }
    ring_* {
      lappend ring_in_pins $name
    }
    scan_* - test_mode {
      lappend scan_pins $name
    }
    default {
      error "port $name has no place on the die edge"
    }
  }
}

# rx under each lane, fb above its column
dict for {index span} $lane_span {
  lassign $span west east
  set_io_pin_constraint -pin_names [dict get $lane_pins rx$index] -region bottom:$west-$east
  set_io_pin_constraint -pin_names [dict get $lane_pins fb$index] -region top:$west-$east
}

# Clock and reset in the channel between lanes 3 and 4
set channel_west [lindex [dict get $lane_span 3] 1]
set channel_east [lindex [dict get $lane_span 4] 0]
set_io_pin_constraint -pin_names $clock_pins -region bottom:$channel_west-$channel_east

set ro_west [expr {$die_width / 2 - $ro_pin_span / 2}]
set ro_east [expr {$die_width / 2 + $ro_pin_span / 2}]
set_io_pin_constraint -pin_names $ro_pins -region top:$ro_west-$ro_east

# West edge: scan and test ports at the gate strip, whose rows their wires
# follow east, ring entry just above it, ring return at the north strip
set lane_row_top [dict get $lane_top 0]
set die_height [expr {double([$die yMax]) / $dbu}]
set_io_pin_constraint -pin_names $scan_pins -region left:$lane_row_top-[expr {$lane_row_top + $gate_strip}]
set_io_pin_constraint -pin_names $ring_in_pins -region left:[expr {$lane_row_top + $gate_strip}]-[expr {$lane_row_top + $gate_strip + 40}]
set_io_pin_constraint -pin_names $ring_out_pins -region left:[expr {$die_height - 60}]-$die_height

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layer

write_db $build_dir/pins.odb
write_def $build_dir/pins.def
