# ----------------------------------------------------------------------------
# setup.tcl  laypnr settings after the constraints of every stage
# ----------------------------------------------------------------------------

# Timing, repairs and reports aim at the sign-off timer's reading. Stages on
# extracted routes (::signoff_timing) time as sign-off does, on the Liberty
# tables alone: there the aim's crosstalk (-coupling 2) and late data share
# (1.04 beside the SRAMs' slew marks) took 71 ps off the routed top's setup
# slack at SS.
if {[info exists ::signoff_timing] && $::signoff_timing} {
    set_signoff_aim -off
} else {
    set_signoff_aim
}
