# ----------------------------------------------------------------------------
# sram_clocks.tcl  Gated SRAM clocks against their registers
# ----------------------------------------------------------------------------

# sram_clock_report FILE: for each SRAM, the clock's arrival at its gated
# macro pin and the mean arrival at the registers that launch into it and
# capture its read data, late at SS and early at FF, the worst hold into
# its inputs, setup from its read data and setup at its gate's enable, and
# the hold cells in front of its inputs.
proc sram_clock_report {file} {
    global tree
    set block [ord::get_db_block]
    set lines [list [format "%-10s %-6s %9s %9s %9s %9s %9s %9s %6s" \
        sram corner pin_ps launch_ps capture_ps in_hold out_setup gate_setup hold_cells]]
    set total_cells 0
    foreach inst [$block getInsts] {
        if {![$inst isBlock] || [[$inst getMaster] getName] eq $tree(tile_master)} {
            continue
        }
        set sram  [$inst getName]
        set gate  [sram_gate_of $inst]
        set clock_pin [get_pins $sram/$tree(clock_pin)]
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getMTerm] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs [get_pins [$iterm getName]]
            } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $tree(clock_pin)} {
                lappend inputs [get_pins [$iterm getName]]
            }
        }
        set launch  [register_clock_pins [get_fanin -to $inputs -startpoints_only -flat]]
        set capture [register_clock_pins [get_fanout -from $outputs -endpoints_only -flat]]
        set cells [hold_cells $inputs]
        incr total_cells $cells

        foreach {corner side} {SS late FF early} {
            set pin [lindex [pin_arrival $clock_pin $tree(clock_port) $corner] [expr {$side eq "late"}]]
            set launch_mean  [mean_arrival $launch $corner $side]
            set capture_mean [mean_arrival $capture $corner $side]
            set in_hold   [path_slack [find_timing_paths -to $inputs -path_delay min -corner $corner]]
            set out_setup [path_slack [find_timing_paths -from $outputs -path_delay max -corner $corner]]
            set gate_setup -
            if {[llength [get_pins -quiet $gate/ENA]]} {
                set gate_setup [path_slack [find_timing_paths -to [get_pins $gate/ENA] -path_delay max -corner $corner]]
            }
            lappend lines [format "%-10s %-6s %9.1f %9s %9s %9s %9s %9s %6d" $sram $corner $pin \
                $launch_mean $capture_mean $in_hold $out_setup $gate_setup $cells]
        }
    }
    lappend lines "hold cells at the SRAM inputs $total_cells"
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# Clock gate that drives an SRAM's clock pin
proc sram_gate_of {inst} {
    global tree
    foreach iterm [[[$inst findITerm $tree(clock_pin)] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    error "sram_clocks: no driver on the clock pin of [$inst getName]"
}

# Clock pins of the registers among the cells of some pins
proc register_clock_pins {pins} {
    set clock_pins {}
    foreach pin $pins {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [$inst isBlock]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            dict set clock_pins [$clock getName] 1
        }
    }
    lmap name [dict keys $clock_pins] {get_pins $name}
}

proc mean_arrival {pins corner side} {
    global tree
    if {![llength $pins]} {
        return -
    }
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [lindex [pin_arrival $pin $tree(clock_port) $corner] [expr {$side eq "late"}]]}]
    }
    format %.1f [expr {$sum / [llength $pins]}]
}

proc path_slack {paths} {
    set path [lindex $paths 0]
    expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}
}

# Hold cells (HB*) in the chains that drive some input pins
proc hold_cells {pins} {
    set seen {}
    foreach pin $pins {
        set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
        while 1 {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || ![string match HB* [[$driver getMaster] getName]]
                || [dict exists $seen [$driver getName]]} {
                break
            }
            dict set seen [$driver getName] 1
            set net [[$driver findITerm A] getNet]
        }
    }
    dict size $seen
}

# ----------------------------------------------------------------------------
# Report of a stage
# ----------------------------------------------------------------------------
# Run on its own, it reports the database STAGE_INPUT into SRAM_REPORT, on
# the extraction SPEF where one is given, else on placement estimates. An
# ungated SRAM clock's buffer stands where the gate would.
if {[info exists ::env(SRAM_REPORT)]} {
    source flow/gemm_core/corners.tcl
    set ::clock_tree_built 1
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        set ::signoff_timing 1
        foreach corner $corners(timing) {
            read_spef -corner $corner $::env(SPEF)
        }
    } else {
        estimate_parasitics -placement
    }
    read_sdc $design(sdc)
    set_propagated_clock [all_clocks]
    hook setup
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        foreach corner $corners(timing) {
            read_spef -corner $corner $::env(SPEF)
        }
    }
    sram_clock_report $::env(SRAM_REPORT)
}
