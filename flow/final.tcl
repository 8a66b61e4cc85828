set input_db $::env(BUILD)/8_eco.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
set block [ord::get_db_block]

# port names
# write_verilog joins a net to the port whose name it bears, so a net that holds
# a port's name without being on that port is renamed first.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  puts "net [$net getName] is not on its port's pin; renamed"
  $net rename "[string map {[ _ ] {}} [$bterm getName]]_net"
}

# A net that bears an instance's name cannot be read back from the netlist, so
# such nets are renamed too.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] eq "NULL"} continue
  puts "net [$net getName] bears an instance's name; renamed"
  $net rename "[$net getName]_net"
}

# hand-off views
global_connect
check_supplies
check_macros
write_db $::env(BUILD)/final.odb.tmp
write_def $::env(BUILD)/final.def
write_verilog $::env(BUILD)/final.v
file rename -force $::env(BUILD)/final.odb.tmp $::env(BUILD)/final.odb
