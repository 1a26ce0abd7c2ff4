# Netlist of a placed database for the scan shift simulation
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
