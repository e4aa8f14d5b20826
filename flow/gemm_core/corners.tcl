# ----------------------------------------------------------------------------
# corners.tcl  Top design, macro views and constraints at several corners
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
source flow/common/platform.tcl
set run_dir $::env(RUN_DIR)
set stage   $::env(STAGE)
set_thread_count $::env(THREADS)

# Views of macros and hardened blocks at one corner, from the repository or
# else from the run folder
proc macro_libs {corner} {
    global corners run_dir
    set files {}
    foreach file $corners(macro_libs,$corner) {
        if {[file pathtype $file] eq "relative" && ![file exists $file]} {
            set file [file join $run_dir $file]
        }
        lappend files $file
    }
    return $files
}

# ----------------------------------------------------------------------------
# Design from the previous stage
# ----------------------------------------------------------------------------
# Corners are named before any library is read. Each takes the cells of
# every flavour in use, the tile's view of that corner and the SRAMs' one
# typical view.
define_corners {*}$corners(timing)
read_db $::env(STAGE_INPUT)
foreach corner $corners(timing) {
    foreach lib [concat [platform_libs $corner $design(flavours)] [macro_libs $corner]] {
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

# The clock's arrival at one pin (pin_arrival PIN CLOCK CORNER, early and
# late) is read by the layout tool's own command, from its hook.
hook arrival

# Clock report of a stage: the latency and skew of the registers, the
# arrival at every tile clock pin and its step from the tile below, and the
# insertion and skew over all compute flops, the tiles' own counted by the
# clock tree path of their views.
proc clock_report {clock prefix} {
    global corners tree design
    set text ""
    foreach corner $corners(timing) {
        report_clock_latency -clock $clock -corner $corner -digits 1 > $prefix.$corner.latency.rpt
        report_clock_skew -clock $clock -corner $corner -digits 1 > $prefix.$corner.skew.rpt
        append text "== $corner\n" [exec cat $prefix.$corner.latency.rpt $prefix.$corner.skew.rpt] "\n"

        set lines [list [format "%-8s %9s %9s %9s" tile early late step]]
        set previous ""
        foreach tile $tree(tiles) {
            lassign [pin_arrival [get_pins $tile/$tree(clock_pin)] $clock $corner] early late
            set step [expr {$previous eq "" ? "" : [format %.1f [expr {$late - $previous}]]}]
            lappend lines [format "%-8s %9.1f %9.1f %9s" $tile $early $late $step]
            set previous $late
        }
        lappend lines [format "mean register arrival %.1f ps" [mean_clock_arrival $clock $corner]]

        with_output_to_variable all [list report_clock_latency -clock $clock -corner $corner \
            -include_internal_latency -digits 1]
        if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $all -> early late]} {
            error "clock_report: no latency of $clock at $corner"
        }
        lappend lines [format "compute flops %.1f to %.1f ps, tiles' own included: insertion %.1f ps, skew %.1f ps" \
            $early $late $late [expr {$late - $early}]]

        # The same without the derates of on-chip variation, which the
        # constraints then set again
        unset_timing_derate
        with_output_to_variable all [list report_clock_latency -clock $clock -corner $corner \
            -include_internal_latency -digits 1]
        regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $all -> early late
        lappend lines [format "without derates %.1f to %.1f ps: insertion %.1f ps, skew %.1f ps" \
            $early $late $late [expr {$late - $early}]]
        read_sdc $design(sdc)
        set_propagated_clock [all_clocks]
        hook setup
        set channel [open $prefix.$corner.tiles.rpt w]
        puts $channel [join $lines \n]
        close $channel
        append text [join $lines \n] "\n"
    }
    puts $text
}

hook setup
hook noise
