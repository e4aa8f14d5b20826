# ----------------------------------------------------------------------------
# views.tcl  laypnr timing of the tile views by tables alone
# ----------------------------------------------------------------------------

# The routed database keeps the aim at sign-off, whose factors (a late share
# of 0.94, coupling of 2) went into every arc of the views. The top reads the
# views by plain tables, as flat timing does, so they are written without it.
set_signoff_aim -off
