# ----------------------------------------------------------------------------
# wires.tcl  Routed wires and constraints read as at sign-off
# ----------------------------------------------------------------------------

# read_wires DEF SPEF extracts the wires of a written DEF into SPEF and
# times them for every corner as sign-off does. The layout tool's extraction
# drops the router's patches from the loaded database, so the wires come
# from the DEF in an OpenROAD session of their own, as for the tile's views.
#
# From the first call on, the stage times on the Liberty tables alone
# (::signoff_timing, read by the setup hook). The aim that the earlier
# stages take reads the routed top some 70 ps worse than sign-off.
proc read_wires {def spef} {
    global corners design
    exec env CHECK_DEF=$def SPEF=$spef \
        openroad -threads $::env(THREADS) -no_init -no_splash -exit scripts/write_spef.tcl \
        >@ stdout 2>@ stderr

    # Port budgets count from the register nearest the mean clock arrival,
    # which sign-off picks on the extracted wires. The constraints are read
    # again on them, and the wires once more, in sign-off's order.
    foreach corner $corners(timing) {
        read_spef -corner $corner $spef
    }
    set ::signoff_timing 1
    read_sdc $design(sdc)
    set_propagated_clock [all_clocks]
    hook setup
    foreach corner $corners(timing) {
        read_spef -corner $corner $spef
    }
}
