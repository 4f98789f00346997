# Final DEF

# Write the DEF from the database, routing blockages included, because the
# sign-off checks read DEF.
read_db $env(DATABASE)
write_def $env(DEF)
puts "Final DEF: $env(DEF)"
