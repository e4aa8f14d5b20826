# ----------------------------------------------------------------------------
# check_ir.tcl  Static IR drop of tile and top against their shares
# ----------------------------------------------------------------------------

# Usage: TILE_REPORT=FILE TILE_DEF=FILE TILE_LIMIT=PERCENT CORE_REPORT=FILE
#        CORE_DEF=FILE CORE_LIMIT=PERCENT TOTAL=PERCENT tclsh scripts/check_ir.tcl
#
# The drops are the sign-off runs' figures. Each run must have read the
# layout that stands in the build now.
package require json

proc fail {text} {
    puts "FAIL $text"
    exit 1
}

proc drop {report layout} {
    foreach file [list $report $layout] {
        if {![file exists $file]} {
            fail "no $file"
        }
    }
    set source [open $report]
    set run [json::json2dict [read $source]]
    close $source

    set hash [lindex [exec sha256sum $layout] 0]
    if {![dict exists $run inputs $layout]} {
        fail "$report was not run on $layout"
    }
    if {[dict get $run inputs $layout] ne $hash} {
        fail "$report was run on an older $layout"
    }
    if {![dict exists $run figures ir_drop_pct]} {
        fail "$report holds no ir_drop_pct"
    }
    return [dict get $run figures ir_drop_pct]
}

set tile [drop $::env(TILE_REPORT) $::env(TILE_DEF)]
set core [drop $::env(CORE_REPORT) $::env(CORE_DEF)]
set total [expr {$tile + $core}]

puts [format "IR drop tile %.2f%% (at most %s%%), top %.2f%% (at most %s%%), together %.2f%% (at most %s%%)" \
    $tile $::env(TILE_LIMIT) $core $::env(CORE_LIMIT) $total $::env(TOTAL)]
if {$tile > $::env(TILE_LIMIT) || $core > $::env(CORE_LIMIT) || $total > $::env(TOTAL)} {
    fail "the drop exceeds its share"
}
