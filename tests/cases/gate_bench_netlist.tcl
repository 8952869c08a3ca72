# Netlist of a saved layout database with one bad input applied (CHECK_CASE)

read_db $::env(CHECK_DB)
source $::env(CHECK_CASE)
write_verilog $::env(CHECK_NETLIST)
