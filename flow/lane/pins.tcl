# Lane pins, placed along the edges that face their neighbours
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Track positions of a layer across an edge, in database units. On M5 we
# leave out the tracks within a strap spacing of the power grid's straps,
# whose offset counts to the centre of the first strap.
proc edge_tracks {layer_name low high} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set positions [$grid getGridX]
    } else {
        set positions [$grid getGridY]
    }
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {round($::env(GRID_STRAP_PITCH) * $dbu)}]
    set width [expr {round($::env(GRID_M5_WIDTH) * $dbu)}]
    set spacing [expr {round($::env(GRID_M5_SPACING) * $dbu)}]
    set first [expr {[[$block getCoreArea] xMin] + round($::env(GRID_STRAP_OFFSET) * $dbu) - $width / 2}]
    set pair [expr {2 * $width + $spacing}]
    set free {}
    foreach position $positions {
        if {$position < $low || $position > $high} continue
        if {$layer_name eq "M5"} {
            set into [expr {($position - $first + $spacing + $pitch) % $pitch}]
            if {$into < $pair + 2 * $spacing} continue
        }
        lappend free [list $position $layer_name]
    }
    return $free
}

# Spreads the pins of the north or south edge evenly over the free tracks of
# the edge's layers together, so that neighbouring pins alternate between the
# layers.
proc spread_pins {names side layers low high} {
    set slots {}
    foreach layer $layers {
        lappend slots {*}[edge_tracks $layer $low $high]
    }
    set slots [lsort -integer -index 0 $slots]
    set count [llength $names]
    if {$count > [llength $slots]} {
        error "$count pins need more than the [llength $slots] tracks of the $side edge"
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set index 0
    foreach name $names {
        set slot [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]]
        lassign $slot position layer
        set position [expr {double($position) / $dbu}]
        if {$side eq "north"} {
            set location [list $position [expr {double([$die yMax]) / $dbu}]]
        } else {
            set location [list $position [expr {double([$die yMin]) / $dbu}]]
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# North edge
# The memories sit north of the lane with their pins on their side edges,
# from bottom to top read data, write data, address and enables. We keep that
# order, bank by bank and bit by bit from west to east, then the histogram
# memories, then the stream and readout ports that go to the north strip.
set north {}
for {set bank 0} {$bank < 4} {incr bank} {
    lappend north {*}[bits bk_rdata [expr {128 * $bank}] [expr {128 * $bank + 127}]]
    lappend north {*}[bits bk_wdata [expr {128 * $bank}] [expr {128 * $bank + 127}]]
    lappend north "bk_we\[$bank\]" "bk_ce\[$bank\]"
    if {$bank == 1} {
        lappend north {*}[bits bk_addr 0 7]
    }
}
for {set memory 0} {$memory < 2} {incr memory} {
    lappend north {*}[bits hs_rdata [expr {64 * $memory}] [expr {64 * $memory + 63}]]
    lappend north {*}[bits hs_wdata [expr {64 * $memory}] [expr {64 * $memory + 63}]]
    lappend north "hs_wen\[$memory\]" "hs_ren\[$memory\]"
    if {$memory == 0} {
        lappend north {*}[bits hs_raddr 0 6] {*}[bits hs_waddr 0 6]
    }
}
lappend north fb_valid {*}[bits fb_data 0 63] fb_die {*}[bits fb_step 0 5] {*}[bits fb_col 0 11] fb_last
lappend north ro_valid ro_ready {*}[bits ro_data 0 127] ro_die ro_kind ro_last {*}[bits ro_pending 0 1]
lappend north gate_req gate_idle

# The core clock and its reset come down from the gate strip at the lane's
# centre, so they take the middle of the edge.
set middle [expr {[llength $north] / 2}]
set north [linsert $north $middle core_clk core_rst_n]

# South edge
# The rx port comes up from the top's port buffers under the lane, with its
# clock and reset in the middle.
set south [list {*}[bits rx_data 0 63] rx_valid rx_die {*}[bits rx_step 0 5] {*}[bits rx_col 0 11] rx_last]
set middle [expr {[llength $south] / 2}]
set south [linsert $south $middle rx_clk rx_rst_n]

# West and east edges
# The ring runs west to east through the lanes, so each ring_out pin faces
# the ring_in pin of the same bit in the next lane. The scan chain does the
# same. Empty places keep the two lists in step.
set ring_fields [list valid write {*}[bits node 0 3] {*}[bits reg 0 5] {*}[bits data 0 31]]
set west [list ring_clk ring_rst_n]
set east [list {} {}]
foreach field $ring_fields {
    lappend west "ring_in_$field"
    lappend east "ring_out_$field"
}
lappend west test_mode scan_en {*}[bits scan_in 0 1]
lappend east {} {} {*}[bits scan_out 0 1]

# Every port must have a side
set sides [concat $north $south $west $east]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $sides $name] < 0} {
        error "port $name has no side in the pin plan"
    }
}

# North and south pins span the core's width
set low [$core xMin]
set high [$core xMax]
spread_pins $north north $::env(PIN_LAYERS_NORTH) $low $high
spread_pins $south south $::env(PIN_LAYERS_SOUTH) $low $high

# West and east pins run down from 2 um under the core's north edge, since
# the ring enters the row of lanes from the gate strip above them.
set pitch [expr {round($::env(SIDE_PIN_PITCH) * $dbu)}]
set top [expr {[$core yMax] - round(2.0 * $dbu)}]
set layer [lindex $::env(PIN_LAYERS_WEST) 0]
set positions [lreverse [lmap slot [edge_tracks $layer [$core yMin] $top] {lindex $slot 0}]]
set step [expr {max(1, $pitch / ([lindex $positions 0] - [lindex $positions 1]))}]
set index 0
foreach west_name $west east_name $east {
    set y [expr {double([lindex $positions [expr {$index * $step}]]) / $dbu}]
    if {$west_name ne ""} {
        place_pin -pin_name $west_name -layer $layer \
            -location [list [expr {double([$die xMin]) / $dbu}] $y] -force_to_die_boundary
    }
    if {$east_name ne ""} {
        place_pin -pin_name $east_name -layer [lindex $::env(PIN_LAYERS_EAST) 0] \
            -location [list [expr {double([$die xMax]) / $dbu}] $y] -force_to_die_boundary
    }
    incr index
}
