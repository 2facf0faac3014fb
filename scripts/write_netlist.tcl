# Netlist of a stage's database, for the equivalence check
read_db $::env(FLOW_IN)
write_verilog $::env(FLOW_OUT)
