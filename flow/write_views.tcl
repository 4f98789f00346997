# Stage views

read_db $env(RESULTS)/$env(STAGE).odb
write_def $env(RESULTS)/$env(STAGE).def
write_verilog $env(RESULTS)/$env(STAGE).v
puts "Views of $env(STAGE): DEF and netlist"
