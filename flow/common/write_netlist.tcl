# Netlist of a database

read_db $env(NETLIST_DB)

# Leave out cells without logic
write_verilog -remove_cells $env(NETLIST_REMOVE_CELLS) $env(NETLIST_FILE)
