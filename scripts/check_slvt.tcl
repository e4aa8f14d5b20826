# ----------------------------------------------------------------------------
# check_slvt.tcl  Share of SLVT cells in a level's layout
# ----------------------------------------------------------------------------

# Usage: CHECK_DEF=FILE SETTINGS=FILE RUN_DIR=FOLDER LIMIT=PERCENT
#        openroad -no_init -no_splash -exit scripts/check_slvt.tcl
source scripts/read_layout.tcl

# Standard cells of each flavour, by the suffix of the master's name
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![standard_cell $master]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        error "check_slvt: [$inst getName] is a [$master getName], of no known flavour"
    }
    dict incr counts $flavour
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
    error "check_slvt: no standard cells in $::env(CHECK_DEF)"
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d" $cells \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
puts [format "SLVT %.2f%% of cells (at most %s%%) in %s" $share $::env(LIMIT) $::env(CHECK_DEF)]
if {$share > $::env(LIMIT)} {
    error [format "check_slvt: %.2f%% exceeds %s%%" $share $::env(LIMIT)]
}
