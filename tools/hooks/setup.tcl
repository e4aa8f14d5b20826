# ----------------------------------------------------------------------------
# setup.tcl  laypnr settings after the constraints of every stage
# ----------------------------------------------------------------------------

# Timing, repairs and reports aim at the sign-off timer's reading. Stages on
# extracted routes (::signoff_timing) time as sign-off does, on the Liberty
# tables alone: there the aim's crosstalk (-coupling 2) and late data share
# (1.04 beside the SRAMs' slew marks) took 71 ps off the routed top's setup
# slack at SS. A level whose settings ask for sign-off's own reading before
# routing (design(pre_route_timing) tables) gets it in every stage before
# that: the Liberty tables alone, with couplings grounded, no share on late
# or early data and no stacked-input term, and port delays that stay fixed,
# since that level's budgets are absolute times.
if {[info exists ::signoff_timing] && $::signoff_timing} {
    set_signoff_aim -off
} elseif {[info exists ::design(pre_route_timing)] && $::design(pre_route_timing) eq "tables"} {
    set_signoff_aim -share 1 -early 1 -coupling 1 -stacks 0 -ports 0
} else {
    set_signoff_aim
}
