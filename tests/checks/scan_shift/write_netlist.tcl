# Netlist of a placed and stitched layout database, for the scan shift check
read_db $::env(DB)
write_verilog $::env(NETLIST)
