# Power grid of the lane

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The cells' rails run on M1 and M2. Vertical M5 straps collect them and
# horizontal M6 straps, which are the lane's supply pins, join the M5 straps.
# The top reaches the M6 straps from its M7 straps, anywhere across the lane.
set pitch $::env(GRID_STRAP_PITCH)
set offset $::env(GRID_STRAP_OFFSET)
set m5_width $::env(GRID_M5_WIDTH)
set m5_spacing $::env(GRID_M5_SPACING)
set inner_offset [expr {$offset + $pitch / 2}]

define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
foreach strap_offset [list $offset $inner_offset] {
    add_pdn_stripe -grid lane -layer M5 -width $m5_width -spacing $m5_spacing \
        -pitch $pitch -offset $strap_offset
}
add_pdn_stripe -grid lane -layer M6 \
    -width $::env(GRID_M6_WIDTH) -spacing $::env(GRID_M6_SPACING) \
    -pitch $pitch -offset $offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Inner M5 straps
# The rails are thin, and a rail that runs a whole strap pitch between two
# straps drops too much under a clock buffer. So a second set of M5 straps
# lies halfway between those of the pin plan. The north pins sit on the M5
# tracks above these inner straps, so the inner straps stop short of the
# north edge, where a keep-out on M5 cuts them while the grid is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set m5 [[ord::get_db_tech] findLayer M5]
set pair [expr {round((2 * $m5_width + $m5_spacing) * $dbu)}]
set margin [expr {round($m5_spacing * $dbu)}]
set south [expr {[$core yMax] - round($::env(GRID_INNER_CLEARANCE) * $dbu)}]
set first [expr {[$core xMin] + round(($inner_offset - $m5_width / 2) * $dbu)}]
set keepouts {}
for {set x $first} {$x < [$core xMax]} {incr x [expr {round($pitch * $dbu)}]} {
    lappend keepouts [odb::dbObstruction_create $block $m5 [expr {$x - $margin}] $south \
        [expr {$x + $pair + $margin}] [$die yMax]]
}

# The keep-outs must be gone before routing, so we build the grid here and
# remove them. The stock flow calls pdngen once more after this script, so
# the grid is then handed over as an existing one, which it leaves alone.
pdngen
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}
pdngen -reset
define_pdn_grid -name lane -existing
