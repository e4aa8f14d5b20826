# ----------------------------------------------------------------------------
# leakage.tcl  Leakage and flavour mix of a level's own cells
# ----------------------------------------------------------------------------

# Usage: CHECK_DEF=FILE SETTINGS=FILE RUN_DIR=FOLDER CORNERS="TT SS"
#        openroad -no_init -no_splash -exit scripts/leakage.tcl
# Macros and tiles are left out: their own levels report theirs.
source scripts/read_layout.tcl

set counts {SL 0 L 0 R 0}
set total 0
foreach inst [$block getInsts] {
    if {[standard_cell [$inst getMaster]]
        && [regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr counts $flavour
        incr total
    }
}

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib [platform_libs $corner $design(flavours)] {
        read_liberty -corner $corner $lib
    }
}
set line [format "leakage: %s, %d cells, SLVT %.2f%%, LVT %.2f%%" $::env(CHECK_DEF) $total \
    [expr {100.0 * [dict get $counts SL] / $total}] [expr {100.0 * [dict get $counts L] / $total}]]
foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_power -corner $corner
    set text [sta::redirect_string_end]
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
        error "leakage: no total in the power report at $corner"
    }
    append line [format ", %s %.4f mW" $corner [expr {$watts * 1e3}]]
}
puts $line
