# ----------------------------------------------------------------------------
# setup.tcl  Libraries, design and constraints of a layout stage
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
source flow/common/platform.tcl
set run_dir $::env(RUN_DIR)
set stage   $::env(STAGE)
set_thread_count $::env(THREADS)

# Views of macros and hardened blocks, from the repository or else from the
# run folder, where a level's own rules write them
proc macro_views {kind} {
    global design run_dir
    set files {}
    if {[info exists design(macro_$kind)]} {
        foreach file $design(macro_$kind) {
            if {[file pathtype $file] eq "relative" && ![file exists $file]} {
                set file [file join $run_dir $file]
            }
            lappend files $file
        }
    }
    return $files
}

# ----------------------------------------------------------------------------
# Design from the previous stage
# ----------------------------------------------------------------------------
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
    read_db $::env(STAGE_INPUT)
} else {
    read_lef $platform(tech_lef)
    foreach lef [concat [platform_lefs $design(flavours)] [macro_views lefs]] {
        read_lef $lef
    }
}
foreach lib [concat [platform_libs SS $design(flavours)] [macro_views libs]] {
    read_liberty $lib
}
if {[file extension $::env(STAGE_INPUT)] eq ".v"} {
    read_verilog $::env(STAGE_INPUT)
    link_design $design(top)
}

# ----------------------------------------------------------------------------
# Constraints, wires and cells
# ----------------------------------------------------------------------------
read_sdc $design(sdc)
source $platform(rc)
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
}
set_dont_use $design(dont_use)

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc hook {name} {
    set file $::env(HOOKS)/$name.tcl
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}

proc save_stage {} {
    global run_dir stage
    write_def $run_dir/$stage.def
    write_db $run_dir/$stage.odb
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

hook setup
