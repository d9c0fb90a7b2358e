# Verilog netlist of a placed checkpoint, scan chains included
read_db $::env(CHECKPOINT)
write_verilog $::env(NETLIST)
