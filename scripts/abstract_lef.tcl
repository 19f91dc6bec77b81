# Abstract of a routed database

read_db $::env(FLOW_INPUT)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
puts "abstract_lef: wrote $::env(ABSTRACT)"
