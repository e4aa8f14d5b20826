# ----------------------------------------------------------------------------
# check_cells.tcl  Standard cells of all levels against the planned total
# ----------------------------------------------------------------------------

# Usage: TILE_SETTINGS=FILE CORE_SETTINGS=FILE TILE_DEF=FILE CORE_DEF=FILE RUN_DIR=TOP_FOLDER PLANNED=CELLS
#        TOLERANCE=PERCENT openroad -no_init -no_splash -exit scripts/check_cells.tcl
#
# Fill, decap and tap cells are left out, as in read_layout.tcl.
set ::env(SETTINGS)  $::env(TILE_SETTINGS)
set ::env(CHECK_DEF) $::env(TILE_DEF)
source scripts/read_layout.tcl
set tile_flavours $design(flavours)

set tile_cells 0
foreach inst [$block getInsts] {
    if {[standard_cell [$inst getMaster]]} {
        incr tile_cells
    }
}

# The top, read once the tile's chip is gone, with the views that the
# tile did not need
odb::dbChip_destroy [[ord::get_db] getChip]
if {![file exists $::env(CORE_DEF)]} {
    error "no layout $::env(CORE_DEF)"
}
source $::env(CORE_SETTINGS)
foreach vt $design(flavours) {
    if {$vt ni $tile_flavours} {
        read_lef [platform_lefs $vt]
    }
}
foreach lef $design(macro_lefs) {
    if {[file pathtype $lef] eq "relative" && ![file exists $lef]} {
        set lef [file join $::env(RUN_DIR) $lef]
    }
    read_lef $lef
}
read_def $::env(CORE_DEF)
set block [ord::get_db_block]

set top_cells 0
set tiles     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "gemm_tile"} {
        incr tiles
    } elseif {[standard_cell $master]} {
        incr top_cells
    }
}

set total [expr {$tiles * $tile_cells + $top_cells}]
set low   [expr {$::env(PLANNED) * (1.0 - $::env(TOLERANCE) / 100.0)}]
set high  [expr {$::env(PLANNED) * (1.0 + $::env(TOLERANCE) / 100.0)}]
puts [format "tile %d cells (%s), top %d cells (%s)" $tile_cells $::env(TILE_DEF) $top_cells $::env(CORE_DEF)]
puts [format "cells %d = %d x %d + %d (planned about %d, %.0f to %.0f)" \
    $total $tiles $tile_cells $top_cells $::env(PLANNED) $low $high]
if {$tiles == 0} {
    error "check_cells: no tile in $::env(CORE_DEF)"
}
if {$total < $low || $total > $high} {
    error [format "check_cells: %d cells lie %.1f%% from the planned %d" \
        $total [expr {100.0 * ($total - $::env(PLANNED)) / $::env(PLANNED)}] $::env(PLANNED)]
}
