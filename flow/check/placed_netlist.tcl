# Netlist of a placed level from its DEF

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)
