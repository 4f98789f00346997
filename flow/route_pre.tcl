# Global routing settings

source [file join [file dirname [info script]] clock_nets.tcl]

# Take capacity off the crowded lower layers, as detailed routing at this
# size spends most of its time on Metal2 and Metal3
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Leave TopMetal1 whole. Between the stripes of the SRAMs' grid a gcell edge
# holds two tracks, which a cut of 0.15 rounds down to one, and the upright
# crossings of the SRAMs then overflowed on three edges with tracks still free.
set_global_routing_layer_adjustment TopMetal1 0

# Route signals on Metal2 to TopMetal1 and the clock trunks on Metal4 and
# Metal5, which also cross the SRAMs and the keep-out
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)

# Give every trunk net double width and double spacing on its layers
set trunk_layers [string map {- :} $::env(CLOCK_TRUNK_LAYERS)]
create_ndr -name CLOCK_TRUNK -width [list $trunk_layers *2] -spacing [list $trunk_layers *2]
set trunks [clock_trunk_nets [ord::get_db_block]]
foreach net $trunks {
  assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
}
puts "Clock trunk nets on $::env(CLOCK_TRUNK_LAYERS) with rule CLOCK_TRUNK: [llength $trunks]"

# Hold the same nets to the trunk layers where the layout tool has a command
# for single nets
if {[info exists ::env(TRUNK_LAYERS_TCL)]} {
  source $::env(TRUNK_LAYERS_TCL)
}
