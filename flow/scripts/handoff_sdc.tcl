# Constraints of one mode, resolved on the final layout

puts "constraints: $::env(HANDOFF_SDC) on $::env(HANDOFF_ODB)"
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the mode as sign-off does, with the clock tree built, so that every
# port budget names the register that its mean arrival was taken at
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write one file with nothing sourced
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
puts "constraints: wrote $::env(HANDOFF_SDC_OUT)"
