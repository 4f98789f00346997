# Hand-off abstract and parasitics

# Read the final database
read_db $env(DATABASE)
source $env(PLATFORM_DIR)/setRC.tcl
puts "Final layout: $env(DATABASE)"

# Remove the keep-out's routing blockages
# They would close Metal1 to Metal3 over the keep-out in the abstract, where
# the chip must reach its monitor. The database on disk keeps them.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[$obstruction getInstance] eq "NULL"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Write the abstract
write_abstract_lef $env(VIEWS)/$env(TOP).lef
puts "Abstract: $env(VIEWS)/$env(TOP).lef"

# Extract and write the parasitics
# The kit's extraction rules hold one model, so this one SPEF serves every
# corner.
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(VIEWS)/$env(TOP).spef
puts "Parasitics: $env(VIEWS)/$env(TOP).spef"
