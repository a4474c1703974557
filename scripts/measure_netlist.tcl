# Netlist of a database for the gate-level checks
read_db $::env(ODB)
write_verilog $::env(NETLIST)
