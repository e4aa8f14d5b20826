# ----------------------------------------------------------------------------
# slack_histogram.tcl  Setup slack of every endpoint at SS in 20 ps bins
# ----------------------------------------------------------------------------

# Usage: LEVEL=NAME [STAGE_DEF=6_final] WORK_DIR=FOLDER THREADS=N, run in the
#        layout tool (tools/README.rst) from the repository's top folder.
#
# Times build/LEVEL/STAGE_DEF.def as the leakage recovery stage does (the
# level's corners and views, the flow's extraction written to WORK_DIR),
# so that a release without recovery can be set beside the recovery
# stage's own histograms. Prints "histogram FROM_PS ENDS" lines.
set level $::env(LEVEL)
set stage_def [expr {[info exists ::env(STAGE_DEF)] ? $::env(STAGE_DEF) : "6_final"}]
set def build/$level/$stage_def.def
foreach file [list $def build/$level/$stage_def.odb] {
    if {![file exists $file]} {
        error "slack_histogram: no $file"
    }
}
file mkdir $::env(WORK_DIR)
set ::env(STAGE_INPUT) build/$level/$stage_def.odb
set ::env(SETTINGS) flow/$level/settings.tcl
set ::env(RUN_DIR)  build/$level
set ::env(STAGE)    histogram
set ::env(HOOKS)    tools/hooks
source $::env(SETTINGS)
set ::clock_tree_built 1
set level_corners flow/$level/corners.tcl
if {![file exists $level_corners] && [info exists design(base_level)]} {
    set level_corners flow/$design(base_level)/corners.tcl
}
if {[file exists $level_corners]} {
    source $level_corners
} else {
    source flow/common/corners.tcl
}
set_propagated_clock [all_clocks]
source flow/common/wires.tcl
read_wires $def $::env(WORK_DIR)/$level.spef

set bins {}
set ends 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack > 1e6} {
        continue
    }
    dict incr bins [expr {int(floor($slack / 20.0)) * 20}]
    incr ends
}
if {$ends == 0} {
    error "slack_histogram: no timed endpoint in $def"
}
puts [format "slack_histogram: %s, %d timed endpoints, worst setup %.1f ps at SS" $def $ends [worst_slack -max]]
foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "histogram %8d %8d" $bin [dict get $bins $bin]]
}
