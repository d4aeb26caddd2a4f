# layer capacities for the global route
# The platform derates every layer by 25%. At that setting hn_xfer routed globally without overflow and the
# detailed router's first pass still left about 46,000 violations, two thirds of them on M2 and M3, where
# the cells' pins are reached. Lower capacities there send the global router's long wires up to M4 and M5,
# which were under half full.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25

# clock nets without the double-spacing rule
# The tree builder gives the root nets of every tree a non-default rule. The global router then counted the
# tracker entries' gated roots at about 200 tracks in a 15-track cell.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
