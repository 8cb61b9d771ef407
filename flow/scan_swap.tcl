# Scan flop swap
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
    error "no port $::env(SCAN_ENABLE_PORT) for the scan enable"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
    $enable_port connect $enable_net
}

# Each flop becomes the scan twin of the same drive and threshold (DFFHQNxN
# to SDFHxN, DFFLQNxN to SDFLxN). Flops with an asynchronous reset, the reset
# synchronizers, have no scan twin and stay as they are.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFASRHQN} $master_name]} {
        incr kept
        continue
    }
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
        if {[regexp {^DFF} $master_name]} {
            error "flop $master_name of [$inst getName] has no scan twin"
        }
        continue
    }
    set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
    if {$scan_master eq "NULL"} {
        error "scan twin of $master_name is not loaded"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    if {![dict exists $connections QN]} {
        dict set connections QN [odb::dbNet_create $block "scan_loop_$swapped"]
        [$scan findITerm QN] connect [dict get $connections QN]
    }
    # Until the chains are stitched each flop's SI reads its own QN, so that no
    # scan input floats and no tie cell is needed.
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect [dict get $connections QN]
    incr swapped
}

puts "Scan swap: $swapped flops now scan flops, $kept with an asynchronous reset kept"
