# One cell moved by a site, for the checks that must see it

read_db $::env(ECO_MOVED_DB)
set block [ord::get_db_block]

# Move the first spare, or a filler where the layout has no spares
set moved ""
foreach pattern {spare_* FILLER*} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set moved $inst
      break
    }
  }
  if {$moved ne ""} break
}
if {$moved eq ""} { error "moved: no spare or filler to move" }
set site [[lindex [$block getRows] 0] getSite]
lassign [$moved getLocation] x y

# Spares are FIRM, which the database will not move; keep the status as it was
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + [$site getWidth]}] $y
$moved setPlacementStatus $status
puts "moved: [$moved getName] from $x $y to [lindex [$moved getLocation] 0] $y"

# Drop the routing obstructions, as the final stage does before its DEF
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions

write_def $::env(RESULTS_DIR)/6_final.def
