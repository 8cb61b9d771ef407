# Abstract LEF of the lane
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_db $::env(DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
