# ----------------------------------------------------------------------------
# check_keepout.tcl  Cells and wires under the top's thermal keep-out
# ----------------------------------------------------------------------------

# Usage: CHECK_DEF=FILE SETTINGS=FILE RUN_DIR=FOLDER KEEPOUT=MICRONS
#        KEEPOUT_LAYERS="M1 ..." openroad -no_init -no_splash -exit scripts/check_keepout.tcl
source scripts/read_layout.tcl

# The blockage, the obstructions, the rows and the supply wires are held
# by check_floorplan.tcl. This adds what the tree, routing and fill bring.
set size   [expr {round($::env(KEEPOUT) * $unit)}]
set x0     [$die xMin]
set y0     [expr {[$die yMax] - $size}]
set x1     [expr {[$die xMin] + $size}]
set y1     [$die yMax]
set closed $::env(KEEPOUT_LAYERS)
set found  {}

proc inside {box} {
    expr {[$box xMin] < $::x1 && [$box xMax] > $::x0 && [$box yMin] < $::y1 && [$box yMax] > $::y0}
}

# Placed cells
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [inside [$inst getBBox]]} {
        lappend found "cell [$inst getName] ([[$inst getMaster] getName])"
    }
}

# Routed wires and vias of every signal and clock net
set paths  [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set piece  [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {![inside $shape]} {
                continue
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$piece cget -layer] getName]]
            }
            foreach layer $layers {
                if {$layer in $closed} {
                    lappend found "wire of [$net getName] on $layer"
                    break
                }
            }
        }
    }
}

foreach item [lrange $found 0 19] {
    puts "FAIL $item in the keep-out"
}
puts [format "keep-out %s x %s um at the northwest corner: %d cells and wires on %s (at most 0) in %s" \
    $::env(KEEPOUT) $::env(KEEPOUT) [llength $found] [join $closed ,] $::env(CHECK_DEF)]
if {[llength $found]} {
    error "check_keepout: [llength $found] cells and wires in the keep-out"
}
