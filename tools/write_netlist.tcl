# Writes the netlist of a placed DEF, for equivalence.
# PLACED_DEF, NETLIST and KIT_LEFS come from the environment.

foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
write_verilog $::env(NETLIST)
