# Clock arrivals behind the port budgets of one mode, at one corner of a routed level

set arrivals_file $::env(ARRIVALS)

foreach lef $::env(ARRIVAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_def $::env(ARRIVAL_DEF)
read_spef $::env(ARRIVAL_SPEF)

# The SDC is read as sign-off reads it, from the project's root with the tree
# built, except that each at_mean_arrival goes through record_arrival. That
# asks the same question at the same point of the SDC, and also writes down
# the clock's registers with their arrivals, so that a reference pin can be
# chosen for all corners at once.
set handle [open $::env(ARRIVAL_SDC)]
set text [read $handle]
close $handle
set calls [regsub -all {\[at_mean_arrival\s} $text {[record_arrival } text]
if {$calls == 0} {
  error "$::env(ARRIVAL_SDC) has no at_mean_arrival"
}
set session_sdc $::env(ARRIVAL_SESSION_SDC)
set handle [open $session_sdc w]
puts -nonewline $handle $text
close $handle

set output [open $arrivals_file w]
proc record_arrival {clock} {
  global output
  set words [at_mean_arrival $clock]
  if {[info commands ::clock_arrival::sinks] eq ""} {
    error "sign-off's sdc.tcl has no ::clock_arrival::sinks in this tool"
  }
  set found [::clock_arrival::sinks $clock]
  if {[dict size $found] != 1} {
    error "$clock has registers at [dict size $found] corners, where one corner is loaded"
  }
  set pins [lindex $found 1]
  set sum 0.0
  dict for {pin time} $pins {
    puts $output [join [list pin $clock [get_full_name $pin] $time] \t]
    set sum [expr {$sum + $time}]
  }
  puts $output [join [list mean $clock [expr {$sum / [dict size $pins]}] [dict size $pins]] \t]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "at_mean_arrival $clock gave no reference pin: $words"
  }
  puts $output [join [list pick $clock [get_full_name [lindex $words $at+1]]] \t]
  return $words
}

set ::clock_tree_built 1
source $session_sdc
close $output
