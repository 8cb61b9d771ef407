# Buffers at the scan ports
# The chains are stitched after the flow has buffered the other ports, so
# the scan inputs and outputs get their buffers here, beside their pins,
# before the repairs.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_(in|out)\[[0-9]+\]$} $name]} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell $::env(SCAN_PORT_BUFFER) -net [[$bterm getNet] getName] \
            -location $location -buffer_name scan_port -net_name scan_port
    } else {
        insert_buffer -buffer_cell $::env(SCAN_PORT_BUFFER) -load_pins [get_ports $name] \
            -location $location -buffer_name scan_port -net_name scan_port
    }
}
