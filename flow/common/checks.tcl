# ----------------------------------------------------------------------------
# checks.tcl  Constraint, macro and supply checks of a placed level
# ----------------------------------------------------------------------------

# A query that finds nothing only warns when the constraints are read, so
# the queries are watched while setup reads them.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::watched_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::watched_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
source flow/common/setup.tcl
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::watched_$query ::$query
}

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
foreach query $unmatched {
    lappend failures "constraint matches nothing: $query"
}

# Unconstrained endpoints, missing port delays, unclocked registers, loops
check_setup -verbose > $run_dir/checks.setup.rpt
set report [open $run_dir/checks.setup.rpt]
foreach line [split [string trim [read $report]] \n] {
    if {$line ne ""} {
        lappend failures "check_setup: [string trim $line]"
    }
}
close $report

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro is fixed, inside the core, on the manufacturing grid, in an
# orientation that its settings allow, and clear of the other macros.
set manufacturing [[[ord::get_db] getTech] getManufacturingGrid]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $manufacturing || $y % $manufacturing} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {![info exists design(macro_orient)]} {
        lappend failures "macro $name: the settings give no design(macro_orient)"
    } elseif {[$inst getOrient] ni $design(macro_orient)} {
        lappend failures "macro $name stands in [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and $other overlap"
        }
    }
    lappend boxes $name $box
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every cell and macro is on a supply net of its kind,
# and every supply net has pins of the level.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![llength [$net getBTerms]]} {
        lappend failures "supply net [$net getName] has no pin"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    error "checks: [llength $failures] failures"
}
puts "checks: constraints, macros and supplies pass"
