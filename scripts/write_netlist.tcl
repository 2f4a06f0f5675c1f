# Netlist of a layout

source flow/layout_views.tcl
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
puts "netlist: $::env(NETLIST_OUT) from $::env(NETLIST_DEF)"
