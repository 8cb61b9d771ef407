# vtm_top layout settings of the 1.5 GHz grade, over flow/top/config.tcl

# Floorplan
# The grade keeps release 1.3's outline, so that it drops into the same slot.
set ::env(TOP_OUTLINE_LEF) [file normalize [file dirname [info script]]/../../views/eco/vtm_top/vtm_top.lef]

# Pins
# Each pin stands where release 1.3's abstract has it. The stock pin placer
# orders the pins of a group by the netlist's connections, and the grade's
# netlist moved 693 of them by a track or more.
set kept_pins_lef $::env(TOP_OUTLINE_LEF)

# Scan hops
# The chains' hops from the north strip to the gate strip loaded the
# flip-bitmap flops' outputs with over 100 um of wire, which took the north
# port paths to 2 ps at global route (fb_data[490], run record r16).
set scan_hop_buffer {BUFx2_ASAP7_75t_R 40.0}

# Hold repair
# Hold repair at global route put a delay cell before u_ro_arbiter.choice[8],
# whose tree comes 49 ps before that of its launching register, and left its
# setup at 4.9 ps against the 15 ps margin (run record r16). Hold repair
# keeps the setup margin too.
set hold_keeps_setup_margin 1

# Global route
# The second global route, whose guides detailed routing follows, took the
# repaired readout paths from +30 ps to -15.7 ps (u_lane6/ro_valid into
# u_ro_arbiter.u_pair3.beat[64], run record r16), so the grade repairs again
# on its wires.
set repair_after_reroute 1

# Test port trees
# Sign-off read 443 ps at u_gate_ctl7.gated/SE on the scan_en tree, where the
# flow's timer read 285 ps against the kit's 320 (run record r16), so the
# trees keep half of the limit in hand.
set case_port_slew_margin 50

# Port buffers
# The grade's synthesis drives 31 ro_data ports and ro_last from OAI22 gates,
# which release 1.3's netlist drove through inverters, so the readout
# outputs take port buffers of their own.
lappend buffered_ports ro_valid ro_data* ro_lane* ro_die ro_kind ro_last
# The far loads of those trees also take a repeater half-way: u_gate_ctl7's
# status flop stood 280 um from its scan_en driver, and a wider margin alone
# made its edge slower (466 ps).
set test_load_span 100.0
# Their buffers are BUFx4, since a BUFx2 took 109 ps into ro_data[92], which
# flat timing read at -1.9 ps (run record r16), and the driver's net of every
# buffered output is named apart from its port, since flat timing read no
# parasitics on the 135 that kept the port's name.
set port_buffer_by_port {ro_valid BUFx4_ASAP7_75t_R ro_data* BUFx4_ASAP7_75t_R ro_lane* BUFx4_ASAP7_75t_R
  ro_die BUFx4_ASAP7_75t_R ro_kind BUFx4_ASAP7_75t_R ro_last BUFx4_ASAP7_75t_R}
set rename_buffered_outputs 1
