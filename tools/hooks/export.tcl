# Layout export

# The router's database is read only by the router, so every stage that is
# handed to timing or sign-off is written again as DEF and Verilog.
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
write_verilog $::env(LAYOUT_NETLIST)
puts "export: $::env(LAYOUT_DEF), $::env(LAYOUT_NETLIST)"
