# Clock trunk layers

# Hold every trunk net to the trunk layers. The router's clock layer range
# leaves out nets that feed clock gates, and nets inside one routing cell.
foreach net $trunks {
  set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [$net getName]
}
puts "Trunk nets held to $::env(CLOCK_TRUNK_LAYERS): [llength $trunks]"
