# Lane outline from the netlist's cell area

# The stock floorplan step repairs timing without the list of barred cells
set_dont_use $::env(DONT_USE_CELLS)

# The lane is 64 um wide, so that eight of them sit at a pitch of 74 um with
# 10 um channels, and as tall as the cells need at the target utilization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set margin 1.08

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set sites [expr {int(($::env(LANE_WIDTH) - 2 * $margin) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_target [expr {$cell_area * 100.0 / $::env(FLOORPLAN_UTILIZATION)}]
set rows [expr {int(ceil($core_target / $core_width / $row_height))}]

# A build that keeps an earlier layout's outline reads it from that layout's
# abstract, and its utilization then follows from the netlist.
if {[info exists ::env(LANE_OUTLINE_LEF)] && $::env(LANE_OUTLINE_LEF) ne ""} {
    set lef [read [open $::env(LANE_OUTLINE_LEF)]]
    if {![regexp {MACRO vtm_lane.*?SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> kept_width kept_height]} {
        error "no outline of vtm_lane in $::env(LANE_OUTLINE_LEF)"
    }
    if {abs($kept_width - $::env(LANE_WIDTH)) > 1e-6} {
        error "the kept outline is $kept_width um wide, the lane $::env(LANE_WIDTH) um"
    }
    set rows [expr {int(round(($kept_height - 2 * $margin) / $row_height))}]
    puts [format "Lane outline kept from %s: %d rows, %.1f%% of the core in cells" \
        $::env(LANE_OUTLINE_LEF) $rows [expr {100.0 * $cell_area / ($core_width * $rows * $row_height)}]]
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $::env(LANE_WIDTH) $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Lane outline: %.1f um2 of cells, %d rows of %d sites, core %.3f x %.3f um, die %s" \
    $cell_area $rows $sites $core_width $core_height $::env(DIE_AREA)]
