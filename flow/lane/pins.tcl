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

# Free tracks of the edge's layers together, sorted west to east, so that
# neighbouring pins alternate between the layers
proc edge_slots {layers low high} {
    set slots {}
    foreach layer $layers {
        lappend slots {*}[edge_tracks $layer $low $high]
    }
    return [lsort -integer -index 0 $slots]
}

# Spreads pins evenly over a run of slots along the north or south edge
proc spread_pins {names side slots} {
    set count [llength $names]
    if {$count == 0} {
        return
    }
    if {$count > [llength $slots]} {
        error "$count pins need more than the [llength $slots] tracks given on the $side edge"
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    if {$side eq "north"} {
        set y [expr {double([$die yMax]) / $dbu}]
    } else {
        set y [expr {double([$die yMin]) / $dbu}]
    }
    set index 0
    foreach name $names {
        lassign [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]] position layer
        place_pin -pin_name $name -layer $layer -location [list [expr {double($position) / $dbu}] $y] \
            -force_to_die_boundary
        incr index
    }
}

# Index of the first slot at or east of a position
proc slot_index {slots position} {
    set index 0
    foreach slot $slots {
        if {[lindex $slot 0] >= $position} {
            break
        }
        incr index
    }
    return $index
}

# North edge
# Each memory column above the lane faces its pins into two channels. Banks
# 0 and 2 (mirrored, west) and banks 1 and 3 (east) face the bank channel
# from both sides, and both histogram memories face the histogram channel.
# So the bank bus takes the west of the edge, with the lower banks 0 and 1
# nearest the channel and the upper banks 2 and 3 outside them, and the
# histogram bus sits under its channel. The stream and readout ports rise
# past the memories to the north strip, east of the histogram channel, where
# the column leaves a gap to the next one.
proc bank_bits {bank} {
    set low [expr {128 * $bank}]
    set high [expr {$low + 127}]
    return [list {*}[bits bk_rdata $low $high] {*}[bits bk_wdata $low $high] "bk_we\[$bank\]" "bk_ce\[$bank\]"]
}
set bank_bus [list {*}[bank_bits 2] {*}[bank_bits 0] {*}[bits bk_addr 0 7] {*}[bank_bits 1] {*}[bank_bits 3]]

set hist_bus {}
foreach memory {0 1} {
    set low [expr {64 * $memory}]
    lappend hist_bus {*}[bits hs_rdata $low [expr {$low + 63}]] {*}[bits hs_wdata $low [expr {$low + 63}]]
    lappend hist_bus "hs_wen\[$memory\]" "hs_ren\[$memory\]"
    if {$memory == 0} {
        lappend hist_bus {*}[bits hs_raddr 0 6] {*}[bits hs_waddr 0 6]
    }
}

set stream_bus [list fb_valid {*}[bits fb_data 0 63] fb_die {*}[bits fb_step 0 5] {*}[bits fb_col 0 11] fb_last \
    ro_valid ro_ready {*}[bits ro_data 0 127] ro_die ro_kind ro_last {*}[bits ro_pending 0 1]]

# The core clock, its reset and the gate handshake come from the gate strip
# above the lane's centre.
set centre_pins [list gate_req core_clk core_rst_n gate_idle]

set north_slots [edge_slots $::env(PIN_LAYERS_NORTH) [$core xMin] [$core xMax]]
set north_count [expr {[llength $bank_bus] + [llength $hist_bus] + [llength $stream_bus] + [llength $centre_pins]}]
set slots_per_pin [expr {double([llength $north_slots]) / $north_count}]

# The histogram bus centred on its channel, a little sparser than the rest
# of the edge, since its read and write nets cross the bank bus's registers
# on their way into the lane.
lassign $::env(HIST_CHANNEL) channel_west channel_east
set channel_centre [expr {round(($channel_west + $channel_east) / 2 * $dbu) + [$die xMin]}]
set hist_slots [expr {int(ceil([llength $hist_bus] * $slots_per_pin * $::env(HIST_PIN_SPREAD)))}]
set hist_first [expr {[slot_index $north_slots $channel_centre] - $hist_slots / 2}]
set hist_first [expr {max(0, min($hist_first, [llength $north_slots] - $hist_slots))}]
set hist_last [expr {$hist_first + $hist_slots - 1}]

# The bank bus and the centre pins west of it, the stream bus east of it
set west_slots [lrange $north_slots 0 [expr {$hist_first - 1}]]
set lane_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_index [expr {int(double([slot_index $west_slots $lane_centre]) / [llength $west_slots] \
    * ([llength $bank_bus] + [llength $centre_pins]))}]
set west_bus [linsert $bank_bus [expr {$centre_index - [llength $centre_pins] / 2}] {*}$centre_pins]

spread_pins $west_bus north $west_slots
spread_pins $hist_bus north [lrange $north_slots $hist_first $hist_last]
spread_pins $stream_bus north [lrange $north_slots [expr {$hist_last + 1}] end]
set north [concat $west_bus $hist_bus $stream_bus]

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

# South pins span the core's width
spread_pins $south south [edge_slots $::env(PIN_LAYERS_SOUTH) [$core xMin] [$core xMax]]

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
