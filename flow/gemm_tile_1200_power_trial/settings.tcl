# ----------------------------------------------------------------------------
# settings.tcl  Clock tree power trial on the tape-out tile
# ----------------------------------------------------------------------------

source flow/gemm_tile_1200_spare/settings.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# POWER_TREE names the variant. The control keeps the tape-out tile's
# settings, so its tree shows what the rerun alone changes.
if {[info exists ::env(POWER_TREE)] && $::env(POWER_TREE) ne ""} {
    set trial(tree) $::env(POWER_TREE)
} else {
    set trial(tree) control
}

switch -- $trial(tree) {
    control {}
    small_leaves {
        set tree(buffers) {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
    }
    wide_clusters {
        set tree(cluster_size) 48
    }
    default {
        error "settings: unknown tree variant $trial(tree)"
    }
}
