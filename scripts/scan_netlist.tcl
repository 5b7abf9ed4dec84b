# Netlist of a placed database for the shift simulation

# Drop the tap cells, which have no logic and no model
read_db $::env(SCAN_DATABASE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
