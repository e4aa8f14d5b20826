# ----------------------------------------------------------------------------
# setup.tcl  laypnr settings after the constraints of every stage
# ----------------------------------------------------------------------------

# Timing, repairs and reports aim at the sign-off timer's reading.
set_signoff_aim
