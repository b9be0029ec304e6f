# Database to netlist

read_db $::env(DB_IN)
write_verilog $::env(NETLIST_OUT)
puts "write_netlist: $::env(NETLIST_OUT)"

# Write a copy without the named ports
# Their nets stay as inner wires, so a comparison with a design that lacks
# these ports sees the rest of the netlist unchanged.
if {[info exists ::env(REMOVE_PORTS)] && $::env(REMOVE_PORTS) ne ""} {
  set block [ord::get_db_block]
  foreach name $::env(REMOVE_PORTS) {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "write_netlist: no port $name"
    }
    odb::dbBTerm_destroy $bterm
  }
  write_verilog $::env(TRIMMED_OUT)
  puts "write_netlist: $::env(TRIMMED_OUT) without $::env(REMOVE_PORTS)"
}
