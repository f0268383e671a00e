read_db $::env(EXPORT_ODB)
write_verilog $::env(EXPORT_NETLIST)

# openroad can't read the router's database, so the estimate works from DEF and LEF
if {[info exists ::env(EXPORT_DEF)]} {
  write_def $::env(EXPORT_DEF)
  write_lef $::env(EXPORT_LEF)
}
