# Strip abstract

read_db $::env(HANDOFF_DATABASE)
write_abstract_lef $::env(HANDOFF_LEF).partial
file rename -force $::env(HANDOFF_LEF).partial $::env(HANDOFF_LEF)
puts "abstract: written to $::env(HANDOFF_LEF)"
