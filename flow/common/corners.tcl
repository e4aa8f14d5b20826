# ----------------------------------------------------------------------------
# corners.tcl  Design and constraints of a stage at several corners
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
source flow/common/platform.tcl
set run_dir $::env(RUN_DIR)
set stage   $::env(STAGE)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Design from the previous stage
# ----------------------------------------------------------------------------
# Corners are named before any library is read, each with the libraries of
# every flavour in use.
define_corners {*}$corners(timing)
read_db $::env(STAGE_INPUT)
foreach corner $corners(timing) {
    foreach lib [platform_libs $corner $design(flavours)] {
        read_liberty -corner $corner $lib
    }
}

# ----------------------------------------------------------------------------
# Constraints, wires and cells
# ----------------------------------------------------------------------------
read_sdc $design(sdc)
source $platform(rc)
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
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

# Latency of a clock at the register clock pins and its skew, for every
# corner
proc clock_report {clock prefix} {
    global corners
    set text ""
    foreach corner $corners(timing) {
        report_clock_latency -clock $clock -corner $corner -digits 1 > $prefix.$corner.latency.rpt
        report_clock_skew -clock $clock -corner $corner -digits 1 > $prefix.$corner.skew.rpt
        append text "== $corner\n" [exec cat $prefix.$corner.latency.rpt $prefix.$corner.skew.rpt] "\n"
    }
    puts $text
}

hook setup
