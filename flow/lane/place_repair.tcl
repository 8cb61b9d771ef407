# Timing repair after placement
# The stock step repairs without the list of barred cells, so we set it here.
set_dont_use $::env(DONT_USE_CELLS)

# Port buffers stay
# The flow's port buffering left core_rst_n and ring_rst_n, which feed only
# their own reset synchronizers, without a buffer, and repair removes a
# port's buffer where that helps timing. So every input that still meets
# logic gets a buffer beside its pin here, and each input buffer is held.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend port_buffers [$inst getName]
            set buffered 1
        }
    }
    if {!$buffered && [llength [$net getITerms]]} {
        lassign [$bterm getFirstPinLocation] found x y
        set name [string map {[ _ ] ""} [$bterm getName]]_port
        set buffer [insert_buffer -buffer_cell $::env(SCAN_PORT_BUFFER) -net [$net getName] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name $name]
        lappend port_buffers [get_full_name $buffer]
    }
}
set_dont_touch $port_buffers
puts "port buffers held: [llength $port_buffers]"
