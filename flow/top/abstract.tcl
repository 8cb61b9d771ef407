# Timing view of vtm_top at one corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# Port budgets count from the built tree, as sign-off reads them. The SDC
# asks for arrivals, so the wires are read before it and again after its
# loads.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The model would carry any source latency into its arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vtm_top_[string tolower $::env(CORNER)] $::env(TIMING_VIEW)
