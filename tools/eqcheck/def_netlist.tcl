# Netlist of a placed DEF

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Write the logic only
write_verilog $::env(NETLIST)
puts "def_netlist: wrote $::env(NETLIST) from $::env(DEF)"
