# ----------------------------------------------------------------------------
# views.tcl  laypnr timing of the tile views by tables alone
# ----------------------------------------------------------------------------

# The routed database keeps the aim at sign-off, whose factors (a late share
# of 0.94, coupling of 2) went into every arc of the views. The top times the
# views with its own derates, so they are written from the plain tables.
set_signoff_aim -off
