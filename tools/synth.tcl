# ----------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of one level to ASAP7 cells
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
source flow/common/platform.tcl
set run_dir $::env(RUN_DIR)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries at the slow corner
# ----------------------------------------------------------------------------
foreach lib [platform_libs SS $design(flavours)] {
    read_liberty $lib
}
set_dont_use $design(dont_use)

# Macros and hardened blocks last, since the first library sets the units
if {[info exists design(macro_libs)]} {
    foreach lib $design(macro_libs) {
        if {[file pathtype $lib] eq "relative" && ![file exists $lib]} {
            set lib [file join $run_dir $lib]
        }
        read_liberty $lib
    }
}

# ----------------------------------------------------------------------------
# Registers and hierarchy
# ----------------------------------------------------------------------------
# Registers keep their names and polarity so that the RTL check and the scan
# swap find every bit of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set sources {}
foreach pattern $synth(sources) {
    lappend sources {*}[lsort [glob $pattern]]
}
set options {}
foreach folder $synth(include) {
    lappend options -include $folder
}
foreach parameter $::env(PARAMS) {
    lappend options -parameter $parameter
}
read_rtl -top $design(top) {*}$options {*}$sources
link_design

# Instantiated clock gates stay, also those held open.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir $::env(SDC_HELPER_DIR) $design(sdc)

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------
synthesize -effort $synth(effort) -stages $run_dir/1_synth.stages

report_results > $run_dir/1_synth.results.rpt
report_cell_usage > $run_dir/1_synth.cells.rpt
report_checks -path_count 20 > $run_dir/1_synth.timing.rpt
write_netlist -flat -paths $run_dir/1_synth.v

# ----------------------------------------------------------------------------
# Cell count by module
# ----------------------------------------------------------------------------
# Optimisation across the kept borders writes variants of a module (pe$7),
# which are added up under the module's own name.
set report [open $run_dir/1_synth.cells.rpt]
set module ""
set listing 0
while {[gets $report line] >= 0} {
    if {[regexp {^=== (.+) ===$} $line -> module]} {
        set children($module) {}
        set listing 0
    } elseif {[regexp {^\s*(\d+)\s+([0-9.]+) cells$} $line -> count area]} {
        set cells($module) [list $count $area]
    } elseif {[regexp {^\s*\d+\s+-\s+submodules$} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s*(\d+)\s+-\s+(\S+)$} $line -> count child]} {
        lappend children($module) $child $count
    } else {
        set listing 0
    }
}
close $report

proc add_instances {module copies} {
    global children instances
    if {![info exists instances($module)]} {
        set instances($module) 0
    }
    incr instances($module) $copies
    foreach {child count} $children($module) {
        add_instances $child [expr {$copies * $count}]
    }
}
add_instances $design(top) 1

set total_instances {}
set total_cells {}
set total_area {}
foreach module [array names instances] {
    regsub {\$\d+$} $module {} name
    lassign $cells($module) count area
    dict incr total_instances $name $instances($module)
    dict incr total_cells $name [expr {$count * $instances($module)}]
    if {![dict exists $total_area $name]} {
        dict set total_area $name 0.0
    }
    dict set total_area $name [expr {[dict get $total_area $name] + $area * $instances($module)}]
}

set summary [open $run_dir/1_synth.modules.rpt w]
puts $summary [format "%-20s %10s %10s %12s" module instances cells area_um2]
set sum_cells 0
set sum_area 0.0
foreach name [lsort [dict keys $total_cells]] {
    set count [dict get $total_cells $name]
    set area [dict get $total_area $name]
    puts $summary [format "%-20s %10d %10d %12.1f" $name [dict get $total_instances $name] $count $area]
    incr sum_cells $count
    set sum_area [expr {$sum_area + $area}]
}
puts $summary [format "%-20s %10s %10d %12.1f" total "" $sum_cells $sum_area]
close $summary
