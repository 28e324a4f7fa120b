# Reroute listed nets

# The routed repair keeps parts of the old wires of the nets that it routes
# again. In one top layout the wire of such a net came out of the DEF writer
# in an order that OpenROAD's DEF reader joins only in part, so extraction
# from the DEF found its driver cut off from its loads, although the router's
# own extraction and LVS saw it whole. Route each listed net again from
# nothing, so that its wire is written in one piece.
set block [ord::get_db_block]
set rerouted 0
foreach name $::env(REROUTE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute: no net $name in [$block getName]; take it off REROUTE_NETS"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}

detailed_route -verbose 0
puts "reroute: $rerouted nets routed again: $::env(REROUTE_NETS)"
