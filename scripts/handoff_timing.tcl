# Worst setup and hold slack of a routed level in one mode at one corner, with a handed-off SDC

foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)

# Timed as sign-off times the layout: propagated clocks, on-chip variation,
# and recovery, removal and clock gating checks among the slacks
source $::env(TIMING_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# A load that the SDC sets is timed wrongly until the parasitics are read again
read_spef $::env(TIMING_SPEF)

if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "the session's time unit is not the ps of the SDC"
}
set setup [worst_slack -max]
set hold [worst_slack -min]
set handle [open $::env(TIMING_RESULT) w]
puts $handle "setup_ps $setup"
puts $handle "hold_ps $hold"
close $handle
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(TIMING_PATHS).setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(TIMING_PATHS).hold.txt
