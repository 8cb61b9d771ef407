# Timing repair after placement
# The stock step repairs without the list of barred cells, so we set it here.
set_dont_use $::env(DONT_USE_CELLS)

# Port buffers stay
# Repair removes a port's buffer where that helps timing, and ring_rst_n,
# which feeds only its reset synchronizer, then met logic straight from its
# pin. Each input buffer that the flow put at a port is held.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend port_buffers [$inst getName]
        }
    }
}
set_dont_touch $port_buffers
puts "port buffers held: [llength $port_buffers]"
