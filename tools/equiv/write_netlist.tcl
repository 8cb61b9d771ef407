# Netlist of a saved layout database
read_db $::env(EQUIV_DATABASE)
write_verilog $::env(EQUIV_NETLIST)
