# ----------------------------------------------------------------------------
# eco.tcl  laypnr options of the hold repair on a routed layout
# ----------------------------------------------------------------------------

# Hold repair pads only the ends that miss the margin, not every end near
# it, so that the change stays small and few nets are routed again.
lappend ::eco_hold_options -hold_missed_only
