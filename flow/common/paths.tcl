# ----------------------------------------------------------------------------
# paths.tcl  Worst setup path of each path class of a placed stage
# ----------------------------------------------------------------------------

source flow/common/setup.tcl
estimate_parasitics -placement

# Each class is {name options}, with the options -from, -through and -to of
# report_checks, each naming pins, or ports as port:PATTERN.
set report [open $run_dir/$stage.paths.rpt w]
foreach class $trial(path_classes) {
    lassign $class name options
    set selection {}
    foreach {option pattern} $options {
        if {[string match port:* $pattern]} {
            set objects [get_ports -quiet [string range $pattern 5 end]]
        } else {
            set objects [get_pins -quiet $pattern]
        }
        if {![llength $objects]} {
            error "paths: class $name finds no pin $pattern"
        }
        lappend selection $option $objects
    }
    set path [find_timing_paths -path_delay max {*}$selection]
    if {![llength $path]} {
        puts $report [format "%-28s no path" $name]
        continue
    }
    set path [lindex $path 0]
    puts $report [format "%-28s slack %7.1f ps  from %s  to %s" $name \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $report
puts [read [open $run_dir/$stage.paths.rpt]]
