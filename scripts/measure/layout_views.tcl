read_db $::env(VIEW_ODB)
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
source $::env(VIEW_RC)

write_verilog $::env(VIEW_NETLIST)
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
