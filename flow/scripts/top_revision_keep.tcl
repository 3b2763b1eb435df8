# Keep the metal revision cells

# Tie repair, which follows, replaces each tie cell by one beside each load
# and drops those without loads. The revision's tie pairs must stay as
# synthesized, so hold them and their nets.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_csr\.g_rev\\?\[\d\\?\]\.u_rev_(hi|lo)$} [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr kept
}
puts "revision: $kept tie cells kept from tie repair"
