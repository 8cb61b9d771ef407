# Synthesis of one level at the slow corner
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first library sets the units, so the macros come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers
# Every register of the source keeps its own flop under its own name and
# polarity, so that the sign-off checks and the equivalence checker can pair
# them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set options [list -top $top]
foreach folder $::env(SYNTH_INCLUDE) {
    lappend options -include $folder
}
foreach define $::env(SYNTH_DEFINES) {
    lappend options -define $define
}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(SYNTH_SOURCES)
link_design $top

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

set options {}
if {[info exists ::env(SYNTH_OPTIONS)]} {
    set options $::env(SYNTH_OPTIONS)
}
synthesize -stages $out/stages {*}$options

# Results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 10 > $out/paths.txt
write_netlist $out/$top.v
