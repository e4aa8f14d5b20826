# ----------------------------------------------------------------------------
# noise.tcl  laypnr repairs without cures against crosstalk noise
# ----------------------------------------------------------------------------

# Sign-off judges no noise, and at the top the cures buffered every net over
# the SRAMs and tiles, thousands of them, which crowded the routes.
set_signoff_parts -noise_cures 0
