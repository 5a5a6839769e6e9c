# Copy of a routed database with the wires of one net taken out

read_db $::env(UNROUTE_DB)
set net [[ord::get_db_block] findNet $::env(UNROUTE_NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  puts "unroute: no routed net $::env(UNROUTE_NET)"
  exit 1
}
odb::dbWire_destroy [$net getWire]
write_db $::env(UNROUTE_OUT)
puts "unroute: wires of $::env(UNROUTE_NET) taken out"
