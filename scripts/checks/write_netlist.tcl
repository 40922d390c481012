# Netlist of a database for simulation
foreach variable {CHECK_DB NETLIST} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "write_netlist: $variable is not set"
    exit 1
  }
}
if {![file exists $::env(CHECK_DB)]} {
  puts "write_netlist: missing database $::env(CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
write_verilog $::env(NETLIST)
puts "write_netlist: wrote $::env(NETLIST) from $::env(CHECK_DB)"
