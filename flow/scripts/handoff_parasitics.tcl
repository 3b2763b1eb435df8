# Parasitics of a final layout at one RC corner

set corner $::env(HANDOFF_RC_CORNER)
puts "parasitics: $corner RC corner of $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)

# Extract with the kit's rules, whose model 0 is its only one
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "parasitics: wrote $::env(HANDOFF_SPEF)"
