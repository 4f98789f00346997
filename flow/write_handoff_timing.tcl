# Hand-off timing view of one corner

# Read the corner's libraries and the final database
set corner $env(CORNER)
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_db $env(DATABASE)
puts "Corner $corner, layout $env(DATABASE)"

# Read the functional constraints against the built tree
# The interface constraints pick the late derate by corner from this role.
set ::SIGNOFF_ROLE [lindex [split $corner _] 0]
set ::clock_tree_built 1
source $env(SDC)
set_propagated_clock [all_clocks]

# Read the extracted wires
read_spef $env(VIEWS)/$env(TOP).spef

# Write the timing view
set view $env(VIEWS)/$env(TOP)_$corner.lib
write_timing_model -library_name $env(TOP)_$corner -cell_name $env(TOP) $view
puts "Timing view: $view"
