# Regional clock gates of vtm_top under the kit's sequential libraries
# Each gate takes test_mode at SE. Where SE is constant 1, the timer disables
# the gate's unconditional CLK to GCLK arc, which carries the rising edge, so
# we make SE a don't-care for the timer alone.
set_logic_dc [get_pins {u_partition_gate*.u_cell/SE u_sram_gate*.u_cell/SE}]
