# Netlist of a layout database

read_db $::env(LAYOUT_DB)

# Leave out the taps and fill, which have no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(LAYOUT_NETLIST)
