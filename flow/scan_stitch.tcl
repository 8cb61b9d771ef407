# Scan chain stitching by location

namespace eval scan_stitch {
    variable drivers {}
    variable roots {}
    variable domains {}
    variable sequential {}
    variable test_ports {}
}

proc scan_stitch::option {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc scan_stitch::is_buffer {master_name} {
    return [regexp {^(BUF|HB[0-9]|INV|CKINV)} $master_name]
}

# Clock gates named in SCAN_TREE_THROUGH gate only a few registers inside
# the tree above them, which balances them with the rest of that tree, so
# their registers share its chains without lockup latches.
proc scan_stitch::through_gate {inst} {
    foreach pattern [option SCAN_TREE_THROUGH ""] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc scan_stitch::is_sequential {master} {
    variable sequential
    set name [$master getName]
    if {![dict exists $sequential $name]} {
        set clocked 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        dict set sequential $name $clocked
    }
    return [dict get $sequential $name]
}

# Driver of a net
proc scan_stitch::driver {net} {
    variable drivers
    set name [$net getName]
    if {[dict exists $drivers $name]} {
        return [dict get $drivers $name]
    }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set found [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set found [list pin $iterm]
        }
    }
    dict set drivers $name $found
    return $found
}

# Clock tree by the port, gate or mux at its root
# Its domain is the set of ports behind that root, less the test ports.
proc scan_stitch::clock_root {net} {
    variable roots
    variable domains
    variable test_ports
    set name [$net getName]
    if {[dict exists $roots $name]} {
        return [dict get $roots $name]
    }
    set current $net
    while 1 {
        set found [driver $current]
        if {$found eq ""} {
            set root "undriven [$current getName]"
            set ports {}
            break
        }
        lassign $found kind object
        if {$kind eq "port"} {
            set root "port [$object getName]"
            set ports [list [$object getName]]
            break
        }
        set inst [$object getInst]
        set master_name [[$inst getMaster] getName]
        set through [through_gate $inst]
        if {![is_buffer $master_name] && !$through} {
            set root "[$inst getName]/[[$object getMTerm] getName]"
            set ports [upstream_ports $inst 4]
            if {$ports ne ""} {
                append root " ([join $ports { }])"
            }
            break
        }
        set input [expr {$through ? [$inst findITerm CLK] : [$inst getFirstInput]}]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            set root "undriven [$current getName]"
            set ports {}
            break
        }
        set current [$input getNet]
    }
    dict set roots $name $root
    dict set domains $root [lmap port $ports {
        if {$port in $test_ports} continue
        set port
    }]
    return $root
}

proc scan_stitch::domain {root} {
    variable domains
    return [dict get $domains $root]
}

# Ports behind a cell
proc scan_stitch::upstream_ports {inst depth} {
    set ports {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set found [driver [$iterm getNet]]
        if {$found eq ""} {
            continue
        }
        lassign $found kind object
        if {$kind eq "port"} {
            lappend ports [$object getName]
            continue
        }
        set source [$object getInst]
        if {[is_buffer [[$source getMaster] getName]]} {
            lappend ports {*}[upstream_ports $source $depth]
        } elseif {$depth > 1 && ![is_sequential [$source getMaster]]} {
            lappend ports {*}[upstream_ports $source [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $ports]
}

# A flop counts as a synchronizer's first stage when a flop of another clock
# domain, or a macro, lies in its data cone within a few gates.
proc scan_stitch::crosses_domains {flop domain depth} {
    set nets [list [[$flop findITerm D] getNet]]
    for {set level 0} {$level <= $depth && [llength $nets] > 0} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            set found [driver $net]
            if {$found eq ""} {
                continue
            }
            lassign $found kind object
            if {$kind eq "port"} {
                continue
            }
            set source [$object getInst]
            set master [$source getMaster]
            if {[is_sequential $master]} {
                set clocks [lmap iterm [$source getITerms] {
                    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
                    set iterm
                }]
                if {[llength $clocks] != 1
                    || [domain [clock_root [[lindex $clocks 0] getNet]]] ne $domain} {
                    return 1
                }
                continue
            }
            if {[$master isBlock]} {
                return 1
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

proc scan_stitch::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Boustrophedon order: strips stacked along the longer side of the group's
# box, each walked the other way from the one before. A strip about as wide as
# the mean spacing of the flops gave the shortest wire on both levels.
proc scan_stitch::serpentine {points start} {
    set count [llength $points]
    if {$count < 2} {
        return [lmap point $points {lindex $point 0}]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    set width [expr {max(1, $x_max - $x_min)}]
    set height [expr {max(1, $y_max - $y_min)}]
    set band [expr {max(1.0, sqrt(double($width) * $height / $count))}]

    if {$width >= $height} {
        set along 1
        set across 2
        set low $x_min
        set high $x_max
        set origin [lindex $start 0]
    } else {
        set along 2
        set across 1
        set low $y_min
        set high $y_max
        set origin [lindex $start 1]
    }
    set reverse [expr {abs($origin - $high) < abs($origin - $low)}]

    set keyed {}
    foreach point $points {
        set position [lindex $point $along]
        set index [expr {int(($position - $low) / $band)}]
        if {$reverse} {
            set index [expr {int(($high - $position) / $band)}]
        }
        set cross [lindex $point $across]
        if {$index % 2} {
            set cross [expr {-$cross}]
        }
        lappend keyed [list [lindex $point 0] $index $cross]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    return [lmap point $keyed {lindex $point 0}]
}

# Rewiring that dont_touch would refuse: scan pins are ours to connect, so the
# marks come off for the move and go back on after it.
proc scan_stitch::attach {pin net} {
    set owner [expr {[string match *dbITerm $pin] ? [$pin getInst] : ""}]
    set old [$pin getNet]
    set marked {}
    foreach object [list $owner $old $net] {
        if {$object ne "" && $object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    if {$old ne "NULL"} {
        $pin disconnect
    }
    if {$net ne ""} {
        $pin connect $net
    }
    foreach object $marked {
        $object setDoNotTouch 1
    }
    return $old
}

proc scan_stitch::distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc scan_stitch::um {value dbu} {
    return [format %.2f [expr {double($value) / $dbu}]]
}

# The net behind a clock port that first reaches a register's clock pin,
# through buffers and clock muxes
proc scan_stitch::port_tree_net {port} {
    set pending [list [$port getNet]]
    set seen {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set next {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[is_sequential $master]} {
                return $net
            }
            set output [[$iterm getInst] getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
            }
        }
        lappend pending {*}$next
    }
    return ""
}

# A flop of our own on a clock net, at a place in DBU that detailed
# placement makes legal
proc scan_stitch::add_flop {name master clock_net enable_net place} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    attach [$inst findITerm CLK] $clock_net
    attach [$inst findITerm SE] $enable_net
    set core [$block getCoreArea]
    lassign $place x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Options
# SCAN_END_CLOCK names the clock port whose tree ends every chain. At a level
# with partitions it also names their clock pin that launches their scan
# outputs, since the lockup latch behind each partition hangs on that pin's net.
set enable_name [scan_stitch::option SCAN_ENABLE_PORT scan_en]
set in_name [scan_stitch::option SCAN_IN_PORT scan_in]
set out_name [scan_stitch::option SCAN_OUT_PORT scan_out]
set latch_name [scan_stitch::option SCAN_LATCH_CELL DLLx1_ASAP7_75t_R]
set end_clock [scan_stitch::option SCAN_END_CLOCK ""]
set cone_depth [scan_stitch::option SCAN_CONE_DEPTH 3]
set scan_stitch::test_ports [scan_stitch::option SCAN_TEST_PORTS "scan_clk test_mode"]
set report_file [scan_stitch::option SCAN_REPORT ""]
set map_file [scan_stitch::option SCAN_MAP ""]
set stage_name [scan_stitch::option SCAN_STAGE_CELL ""]

set latch_master [$db findMaster $latch_name]
if {$latch_master eq "NULL"} {
    error "lockup latch $latch_name is not loaded"
}
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
        error "the design already holds lockup latches ([$inst getName]): it is stitched"
    }
}

# Port stages
# With SCAN_STAGE_CELL each chain starts and ends at a scan flop of that cell
# beside its ports, on the tree behind the end clock's port. The wires of the
# ports then end at flops, and the long hops between the ports and the
# chain's share of the die become paths of a whole cycle between flops. The
# chain drives both data inputs of a stage, so it shifts whatever scan_en is.
set stage_master ""
if {$stage_name ne ""} {
    set stage_master [$db findMaster $stage_name]
    if {$stage_master eq "NULL"} {
        error "port stage flop $stage_name is not loaded"
    }
    foreach pin {D SI SE QN} {
        if {[$stage_master findMTerm $pin] eq "NULL"} {
            error "port stage flop $stage_name has no pin $pin"
        }
    }
    if {$end_clock eq ""} {
        error "SCAN_STAGE_CELL needs SCAN_END_CLOCK, whose tree clocks the stages"
    }
    set clock_port [$block findBTerm $end_clock]
    if {$clock_port eq "NULL"} {
        error "no clock port $end_clock for the port stages"
    }
    set stage_net [scan_stitch::port_tree_net $clock_port]
    if {$stage_net eq ""} {
        error "clock port $end_clock reaches no register"
    }
}

# Ports
set enable_port [$block findBTerm $enable_name]
if {$enable_port eq "NULL"} {
    error "no scan enable port $enable_name"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_name]
    $enable_port connect $enable_net
}

set in_ports {}
set out_ports {}
for {set k 0} {[$block findBTerm "$in_name\[$k\]"] ne "NULL"} {incr k} {
    lappend in_ports [$block findBTerm "$in_name\[$k\]"]
    set out_port [$block findBTerm "$out_name\[$k\]"]
    if {$out_port eq "NULL"} {
        error "no $out_name\[$k\] beside $in_name\[$k\]"
    }
    lappend out_ports $out_port
}
set chain_count [llength $in_ports]
if {$chain_count == 0} {
    error "no scan input ports $in_name\[k\]"
}

# Partitions with chains of their own
# Their chains are taken in the order of instance name and pin index, so that
# chain k of this level runs through the k-th chain of the partitions.
set macro_links {}
set macro_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm "$in_name\[0\]"] ne "NULL"} {
        lappend macro_insts $inst
    }
}
set macro_insts [lmap name [lsort -dictionary [lmap inst $macro_insts {$inst getName}]] {
    $block findInst $name}]
foreach inst $macro_insts {
    set master [$inst getMaster]
    for {set k 0} {[$master findMTerm "$in_name\[$k\]"] ne "NULL"} {incr k} {
        lappend macro_links [list $inst "$in_name\[$k\]" "$out_name\[$k\]" $k]
    }
}
if {[llength $macro_links] > 0 && [llength $macro_links] != $chain_count} {
    error "[llength $macro_links] partition chains for $chain_count chains of this level"
}
if {[llength $macro_links] > 0 && $end_clock eq ""} {
    error "SCAN_END_CLOCK must name the partitions' clock pin that launches their scan outputs"
}

# Scan flops, their clock trees and where they may not end a segment
set flops {}
set tree_of {}
set no_end {}
set unstitched 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
        if {[scan_stitch::is_sequential $master] && [$master findMTerm D] ne "NULL"
            && ![$master isBlock]} {
            incr unstitched
        }
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan flop [$inst getName] has no clock"
    }
    set name [$inst getName]
    set tree [scan_stitch::clock_root $clock_net]
    lappend flops $inst
    dict set tree_of $name $tree
    set output [[$inst findITerm QN] getNet]
    if {[scan_stitch::crosses_domains $inst [scan_stitch::domain $tree] $cone_depth]
        || ($output ne "NULL" && [llength [$output getBTerms]] > 0)} {
        dict set no_end $name 1
    }
}
puts "Scan stitch: [llength $flops] scan flops on [llength [lsort -unique [dict values $tree_of]]] clock trees,\
[dict size $no_end] take data from another clock domain, $unstitched flops without scan stay out"

# Scan enable
# Repair may have buffered the enable with pairs of inverters, so the tree is
# followed with its polarity, and only pins on true copies stay.
set polarity [dict create [$enable_net getName] 0]
set pending [list $enable_net]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set inverted [dict get $polarity [$net getName]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![scan_stitch::is_buffer $master_name]} {
            continue
        }
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL" && ![dict exists $polarity [$output getName]]} {
            dict set polarity [$output getName] [expr {$inverted ^ [regexp {INV} $master_name]}]
            lappend pending $output
        }
    }
}
set enable_moved 0
foreach inst $flops {
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq "NULL" || ![dict exists $polarity [$net getName]] || [dict get $polarity [$net getName]]} {
        scan_stitch::attach $pin $enable_net
        incr enable_moved
    }
}

# Share of each chain
# Flops are dealt out in slices along the die's longer side, and a chain
# through a partition takes the slice beside it.
set die [$block getDieArea]
set axis [expr {[$die dx] >= [$die dy] ? 0 : 1}]
set placed {}
foreach inst $flops {
    set point [scan_stitch::center $inst]
    lappend placed [list $inst {*}$point]
}
set placed [lsort -integer -index [expr {$axis + 1}] $placed]

set chain_order {}
for {set k 0} {$k < $chain_count} {incr k} {
    if {[llength $macro_links] > 0} {
        lassign [lindex $macro_links $k] inst pin
        set anchor [lindex [[$inst findITerm $pin] getAvgXY] [expr {$axis + 1}]]
    } else {
        set anchor $k
    }
    lappend chain_order [list $k $anchor]
}
set chain_order [lmap entry [lsort -integer -index 1 $chain_order] {lindex $entry 0}]

set share {}
set total [llength $placed]
set first 0
for {set slice 0} {$slice < $chain_count} {incr slice} {
    set last [expr {($slice + 1) * $total / $chain_count}]
    dict set share [lindex $chain_order $slice] [lrange $placed $first [expr {$last - 1}]]
    set first $last
}

set groups_by_chain {}
for {set k 0} {$k < $chain_count} {incr k} {
    set by_tree {}
    foreach entry [dict get $share $k] {
        dict lappend by_tree [dict get $tree_of [[lindex $entry 0] getName]] $entry
    }
    dict set groups_by_chain $k $by_tree
}

# Small groups
# A group under SCAN_MIN_GROUP flops would cost two lockup latches for little,
# so it joins a larger group of its tree, for as many flops of another tree.
set min_group [scan_stitch::option SCAN_MIN_GROUP 64]
set traded 0
for {set k 0} {$k < $chain_count} {incr k} {
    foreach tree [dict keys [dict get $groups_by_chain $k]] {
        if {![dict exists $groups_by_chain $k $tree]} {
            continue
        }
        set entries [dict get $groups_by_chain $k $tree]
        set size [llength $entries]
        if {$size >= $min_group || [dict size [dict get $groups_by_chain $k]] < 2} {
            continue
        }
        set candidates {}
        for {set other 0} {$other < $chain_count} {incr other} {
            if {$other != $k && [dict exists $groups_by_chain $other $tree]
                && [llength [dict get $groups_by_chain $other $tree]] >= $size} {
                lappend candidates [list $other [llength [dict get $groups_by_chain $other $tree]]]
            }
        }
        set best -1
        set giver ""
        foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
            set other [lindex $candidate 0]
            set giver_size 0
            dict for {other_tree theirs} [dict get $groups_by_chain $other] {
                if {$other_tree ne $tree && [dict exists $groups_by_chain $k $other_tree]
                    && [llength $theirs] - $size >= $min_group && [llength $theirs] > $giver_size} {
                    set giver $other_tree
                    set giver_size [llength $theirs]
                }
            }
            if {$giver ne ""} {
                set best $other
                break
            }
        }
        if {$best < 0} {
            continue
        }

        set ours [dict get $groups_by_chain $k $giver]
        set x_sum 0.0
        set y_sum 0.0
        foreach entry $ours {
            set x_sum [expr {$x_sum + [lindex $entry 1]}]
            set y_sum [expr {$y_sum + [lindex $entry 2]}]
        }
        set x_mean [expr {$x_sum / [llength $ours]}]
        set y_mean [expr {$y_sum / [llength $ours]}]
        set ranked [lmap entry [dict get $groups_by_chain $best $giver] {
            list $entry [expr {abs([lindex $entry 1] - $x_mean) + abs([lindex $entry 2] - $y_mean)}]
        }]
        set ranked [lmap item [lsort -real -index 1 $ranked] {lindex $item 0}]

        dict set groups_by_chain $k $giver [concat $ours [lrange $ranked 0 [expr {$size - 1}]]]
        dict set groups_by_chain $best $giver [lrange $ranked $size end]
        dict set groups_by_chain $best $tree [concat [dict get $groups_by_chain $best $tree] $entries]
        dict unset groups_by_chain $k $tree
        incr traded $size
    }
}

# Each chain's group of a tree needs a flop that may end a segment. A group
# without one trades a flop with the largest group of that tree elsewhere.
for {set k 0} {$k < $chain_count} {incr k} {
    dict for {tree entries} [dict get $groups_by_chain $k] {
        set free [lsearch -all -exact [lmap entry $entries {
            dict exists $no_end [[lindex $entry 0] getName]}] 0]
        if {[llength $free] > 0} {
            continue
        }
        set best -1
        set best_size 0
        for {set other 0} {$other < $chain_count} {incr other} {
            if {$other == $k || ![dict exists $groups_by_chain $other $tree]} {
                continue
            }
            set theirs [dict get $groups_by_chain $other $tree]
            set spare [lsearch -all -exact [lmap entry $theirs {
                dict exists $no_end [[lindex $entry 0] getName]}] 0]
            if {[llength $spare] > 1 && [llength $theirs] > $best_size} {
                set best $other
                set best_size [llength $theirs]
                set best_spare [lindex $spare 0]
            }
        }
        if {$best < 0} {
            error "clock tree $tree has too few flops that may end a segment for every chain that holds it"
        }
        set theirs [dict get $groups_by_chain $best $tree]
        set given [lindex $entries 0]
        set taken [lindex $theirs $best_spare]
        dict set groups_by_chain $k $tree [lreplace $entries 0 0 $taken]
        dict set groups_by_chain $best $tree [lreplace $theirs $best_spare $best_spare $given]
        incr traded
    }
}

set dealt 0
dict for {k by_tree} $groups_by_chain {
    dict for {tree entries} $by_tree {
        incr dealt [llength $entries]
    }
}
if {$dealt != [llength $flops]} {
    error "$dealt flops dealt to chains for [llength $flops] scan flops"
}

# Order within each chain
set sequences {}
for {set k 0} {$k < $chain_count} {incr k} {
    set start [lrange [[lindex $in_ports $k] getFirstPinLocation] 1 2]
    set points {}
    dict for {tree entries} [dict get $groups_by_chain $k] {
        lappend points {*}$entries
    }
    set order [scan_stitch::serpentine $points $start]
    set rank {}
    set index 0
    foreach inst $order {
        dict set rank [$inst getName] $index
        incr index
    }

    set tree_ranks {}
    dict for {tree entries} [dict get $groups_by_chain $k] {
        set sum 0.0
        foreach entry $entries {
            set sum [expr {$sum + [dict get $rank [[lindex $entry 0] getName]]}]
        }
        set mean [expr {$sum / [llength $entries]}]

        # The end clock's tree last
        if {$end_clock ne "" && $tree eq "port $end_clock"} {
            set mean 1e12
        }
        lappend tree_ranks [list $tree $mean]
    }

    set sequence {}
    foreach entry [lsort -real -index 1 $tree_ranks] {
        set tree [lindex $entry 0]
        set ranked [lmap entry [dict get $groups_by_chain $k $tree] {
            set inst [lindex $entry 0]
            list $inst [dict get $rank [$inst getName]]
        }]
        set members [lmap entry [lsort -integer -index 1 $ranked] {lindex $entry 0}]

        # A flop that may end a segment goes last
        set position [llength $members]
        while {[incr position -1] >= 0} {
            if {![dict exists $no_end [[lindex $members $position] getName]]} {
                break
            }
        }
        if {$position < 0} {
            error "chain $k: no flop of clock tree $tree may end a segment"
        }
        set tail [lindex $members $position]
        set members [linsert [lreplace $members $position $position] end $tail]
        lappend sequence {*}$members
    }
    dict set sequences $k $sequence
}

# Rewiring
set latches {}
set report_chains {}
set map_lines {}
set sweep {}
set stage_count 0
set relay_count 0
for {set k 0} {$k < $chain_count} {incr k} {
    set sequence [dict get $sequences $k]
    set in_port [lindex $in_ports $k]
    set out_port [lindex $out_ports $k]

    set elements {}
    if {[llength $macro_links] > 0} {
        # Split at the change of tree nearest to the middle, where the
        # partition's latches cost no more. A chain of one tree splits after a
        # flop near the middle that may end a segment.
        set middle [expr {([llength $sequence] + 1) / 2}]
        set split 0
        set best_distance [llength $sequence]
        for {set index 1} {$index < [llength $sequence]} {incr index} {
            if {[dict get $tree_of [[lindex $sequence $index] getName]]
                ne [dict get $tree_of [[lindex $sequence [expr {$index - 1}]] getName]]
                && abs($index - $middle) < $best_distance} {
                set split $index
                set best_distance [expr {abs($index - $middle)}]
            }
        }
        for {set offset 0} {$split == 0 && $offset <= $middle} {incr offset} {
            foreach candidate [list [expr {$middle - $offset}] [expr {$middle + $offset}]] {
                if {$candidate > 0 && $candidate <= [llength $sequence] && ![dict exists $no_end \
                        [[lindex $sequence [expr {$candidate - 1}]] getName]]} {
                    set split $candidate
                    break
                }
            }
        }
        foreach inst [lrange $sequence 0 [expr {$split - 1}]] {
            lappend elements [list flop $inst]
        }
        lappend elements [list macro {*}[lindex $macro_links $k]]
        foreach inst [lrange $sequence $split end] {
            lappend elements [list flop $inst]
        }
    } else {
        foreach inst $sequence {
            lappend elements [list flop $inst]
        }
    }

    # A chain that ends on another tree than the stages' gets a relay flop
    # of the stages' tree beside its last element, behind the lockup latch.
    # The latch itself would otherwise stand beside the output stage and hang
    # on a tree from far across the die.
    if {$stage_master ne ""} {
        lassign [lindex $elements end] kind inst
        if {$kind eq "flop"} {
            set last_tree [dict get $tree_of [$inst getName]]
        } else {
            set last_tree [scan_stitch::clock_root [[$inst findITerm $end_clock] getNet]]
        }
        # Likewise a chain that starts on another tree gets a relay flop of
        # the stages' tree beside its first element, ahead of the lockup
        # latch. The long hop from the input stage then ends at a flop with a
        # whole cycle, and the latch borrows no time from the next half.
        lassign [lindex $elements 0] kind inst in_pin
        if {$kind eq "flop"} {
            set first_tree [dict get $tree_of [$inst getName]]
            set first_place [$inst getLocation]
        } else {
            set first_tree "partition [$inst getName]"
            set first_place [lrange [[$inst findITerm $in_pin] getAvgXY] 1 2]
        }
        if {$first_tree ne [scan_stitch::clock_root $stage_net]} {
            set elements [linsert $elements 0 [list relay $first_place]]
        }
        set elements [linsert $elements 0 [list stage $in_port]]
        if {$last_tree ne [scan_stitch::clock_root $stage_net]} {
            lappend elements [list relay]
        }
        lappend elements [list stage $out_port]
    }

    set source_net [$in_port getNet]
    if {$source_net eq "NULL"} {
        set source_net [odb::dbNet_create $block [$in_port getName]]
        $in_port connect $source_net
    }
    set launch_tree ""
    set launch_clock ""
    set launch_place [lrange [$in_port getFirstPinLocation] 1 2]
    set launch_stage 0
    set trail $launch_place
    set wire 0
    set flop_count 0
    set latch_count 0
    set position 0
    set segments {}
    set link 0
    lappend map_lines [list $k $position port [$in_port getName] ""]

    foreach element $elements {
        set kind [lindex $element 0]
        switch -- $kind {
            flop {
                set inst [lindex $element 1]
                set capture_tree [dict get $tree_of [$inst getName]]
                set capture_place [$inst getLocation]
            }
            stage {
                set port [lindex $element 1]
                set side [expr {$port eq $in_port ? "in" : "out"}]
                set inst [scan_stitch::add_flop scan_stage_${side}_$k $stage_master $stage_net $enable_net \
                    [lrange [$port getFirstPinLocation] 1 2]]
                set capture_tree [scan_stitch::clock_root $stage_net]
                set capture_place [$inst getLocation]
                incr stage_count
            }
            relay {
                if {[llength $element] > 1} {
                    set inst [scan_stitch::add_flop scan_relay_in_$k $stage_master $stage_net $enable_net \
                        [lindex $element 1]]
                } else {
                    set inst [scan_stitch::add_flop scan_relay_$k $stage_master $stage_net $enable_net $launch_place]
                }
                set capture_tree [scan_stitch::clock_root $stage_net]
                set capture_place [$inst getLocation]
                incr relay_count
            }
            macro {
                lassign $element kind inst in_pin out_pin macro_chain
                set capture_tree "partition [$inst getName]"
                set capture_place [lrange [[$inst findITerm $in_pin] getAvgXY] 1 2]
            }
        }

        # Lockup latch on the launching tree
        # Behind the input stage it stands beside the element that it feeds.
        # It hangs on the stages' tree, which has leaves all over the die, and
        # the long hop from the port then ends at the latch within a whole
        # cycle rather than leaving it with half of one.
        if {$launch_tree ne "" && $launch_tree ne $capture_tree} {
            incr latch_count
            set name "scan_lockup_${k}_$latch_count"
            set latch [odb::dbInst_create $block $latch_master $name]
            set latch_out [odb::dbNet_create $block "${name}_out"]
            scan_stitch::attach [$latch findITerm D] $source_net
            scan_stitch::attach [$latch findITerm CLK] $launch_clock
            scan_stitch::attach [$latch findITerm Q] $latch_out
            set latch_place $launch_place
            if {$launch_stage} {
                set latch_place $capture_place
            }
            $latch setLocation {*}$latch_place
            $latch setPlacementStatus PLACED
            set source_net $latch_out
            set wire [expr {$wire + [scan_stitch::distance $trail $latch_place]}]
            set trail $latch_place
            incr position
            lappend latches [list $name $k $position $launch_tree $capture_tree {*}$latch_place]
            lappend map_lines [list $k $position latch $name $launch_tree]
        }
        set launch_stage [expr {$kind eq "stage" && $side eq "in"}]

        incr position
        if {$kind ne "macro"} {
            scan_stitch::attach [$inst findITerm SI] $source_net
            if {$kind ne "flop"} {
                scan_stitch::attach [$inst findITerm D] $source_net
            }
            set source_net [[$inst findITerm QN] getNet]
            if {$source_net eq "NULL"} {
                incr link
                set source_net [odb::dbNet_create $block "scan_link_${k}_$link"]
                scan_stitch::attach [$inst findITerm QN] $source_net
            }
            set launch_tree $capture_tree
            set launch_clock [[$inst findITerm CLK] getNet]
            set launch_place [$inst getLocation]
            set wire [expr {$wire + [scan_stitch::distance $trail $launch_place]}]
            set trail $launch_place
            incr flop_count
            lappend map_lines [list $k $position flop [$inst getName] $capture_tree]
            if {$kind ne "flop"} {
                lappend segments [list [expr {$kind eq "relay" ? "relay" : "$side stage"}] 0]
            } elseif {[llength $segments] > 0 && [lindex $segments end 0] eq $capture_tree} {
                lset segments end 1 [expr {[lindex $segments end 1] + 1}]
            } else {
                lappend segments [list $capture_tree 1]
            }
        } else {
            set pin [$inst findITerm $in_pin]
            lappend sweep [scan_stitch::attach $pin $source_net]
            set wire [expr {$wire + [scan_stitch::distance $trail [lrange [$pin getAvgXY] 1 2]]}]
            incr link
            set source_net [odb::dbNet_create $block "scan_link_${k}_$link"]
            set pin [$inst findITerm $out_pin]
            lappend sweep [scan_stitch::attach $pin $source_net]
            set clock_pin [$inst findITerm $end_clock]
            if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
                error "partition [$inst getName] has no clock on pin $end_clock"
            }
            set launch_clock [$clock_pin getNet]
            set launch_tree [scan_stitch::clock_root $launch_clock]
            set launch_place [lrange [$pin getAvgXY] 1 2]
            set trail $launch_place
            lappend map_lines [list $k $position partition [$inst getName] "[[$inst getMaster] getName] $macro_chain"]
            lappend segments [list "partition [$inst getName] chain $macro_chain" 0]
        }
    }

    # Scan output
    # The port leaves its own net, whose tie cell or buffers the sweep removes.
    lappend sweep [scan_stitch::attach $out_port $source_net]
    set wire [expr {$wire + [scan_stitch::distance $trail [lrange [$out_port getFirstPinLocation] 1 2]]}]
    incr position
    lappend map_lines [list $k $position port [$out_port getName] ""]
    lappend report_chains [list $k [$in_port getName] [$out_port getName] $flop_count $latch_count $wire $segments]
}

# Cells left without loads
# Nets go by name, since one may come up again after it is destroyed.
set removed 0
set sweep [lsort -unique [lmap net $sweep {
    if {$net eq "NULL"} continue
    $net getName
}]]
while {[llength $sweep] > 0} {
    set sweep [lassign $sweep name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
        continue
    }
    set loads 0
    set feeding {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            lappend feeding $iterm
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    foreach iterm $feeding {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {([scan_stitch::is_buffer $master_name] || [regexp {^TIE} $master_name])
            && ![$inst isDoNotTouch]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend sweep [[$input getNet] getName]
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Report
set lines {}
lappend lines "Scan chains of [$block getName]"
lappend lines ""
lappend lines [format "%-5s %-12s %-12s %6s %7s %9s  %s" chain input output flops latches "wire (um)" segments]
set lengths {}
set wire_total 0
foreach chain $report_chains {
    lassign $chain k in_port out_port flop_count latch_count wire segments
    lappend lengths $flop_count
    incr wire_total $wire
    set parts [lmap segment $segments {
        if {[lindex $segment 1] == 0} {
            lindex $segment 0
        } else {
            format "%d on %s" [lindex $segment 1] [lindex $segment 0]
        }
    }]
    lappend lines [format "%-5d %-12s %-12s %6d %7d %9.0f  %s" $k $in_port $out_port $flop_count $latch_count \
        [expr {double($wire) / $dbu}] [join $parts ", "]]
}
lappend lines ""
lappend lines "[llength $flops] flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to\
[tcl::mathfunc::max {*}$lengths] flops at this level, [llength $latches] lockup latches ($latch_name),\
[format %.0f [expr {double($wire_total) / $dbu}]] um of scan wire by Manhattan distance"
if {[llength $macro_links] > 0} {
    lappend lines "Each chain also runs through one chain of a partition, whose length its own report gives."
}
lappend lines "$enable_moved scan enable pins moved onto $enable_name, $removed tie cells and buffers removed, $traded flops traded between chains"
lappend lines "$unstitched flops without a scan twin stay out of the chains"
if {$stage_master ne ""} {
    lappend lines "$stage_count port stages and $relay_count relays ($stage_name) on\
[scan_stitch::clock_root $stage_net] are counted with the flops"
}
lappend lines ""
lappend lines "Lockup latches"
lappend lines [format "%-20s %5s %8s %9s %9s  %s" latch chain position "x (um)" "y (um)" "from tree -> to tree"]
foreach latch $latches {
    lassign $latch name k position from to x y
    lappend lines [format "%-20s %5d %8d %9s %9s  %s -> %s" $name $k $position \
        [scan_stitch::um $x $dbu] [scan_stitch::um $y $dbu] $from $to]
}
set text [join $lines "\n"]
puts $text
if {$report_file ne ""} {
    set channel [open $report_file w]
    puts $channel $text
    close $channel
}

# Chain map
if {$map_file ne ""} {
    set channel [open $map_file w]
    puts $channel "# chain\tposition\tkind\tname\tclock tree, or a partition's cell and chain"
    foreach line $map_lines {
        puts $channel [join $line "\t"]
    }
    close $channel
}
