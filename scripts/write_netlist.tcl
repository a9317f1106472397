# Verilog netlist of a saved layout for gate-level simulation
# Physical-only cells carry no function, so they are left out.
read_db $::env(DATABASE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
puts "wrote $::env(NETLIST_OUT)"
