# ----------------------------------------------------------------------------
# spare_map.tcl  Records of the spare cells and their scan neighbours
# ----------------------------------------------------------------------------

# Buffers and inverters that a chain or a tie may pass through
set spare_map(passing) {BUF* INV* HB*}

proc spare_passes {inst} {
    global spare_map
    foreach pattern $spare_map(passing) {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Scan element that drives a net, through buffers and inverters
proc spare_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return "port:[$bterm getName]"
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return "none"
        }
        set inst [$driver getInst]
        if {![spare_passes $inst]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return "none"
}

# Scan elements that a net reaches, through buffers and inverters
proc spare_sinks {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set sinks {}
    foreach bterm [$net getBTerms] {
        lappend sinks "port:[$bterm getName]"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[spare_passes $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend sinks {*}[spare_sinks [$output getNet]]
                }
            }
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    lsort $sinks
}

# One line for a spare: cluster, name, master, place, orient and pins. The
# scan input and output of a flop give their scan neighbours, since hold
# buffers may come between.
proc spare_record {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {$pin eq "SI" && ![string match *_tie_* [$net getName]]} {
            lappend pins "SI<[spare_source $net]"
        } elseif {$pin eq "QN" && [$inst findITerm SI] ne "NULL"} {
            lappend pins "QN>[join [spare_sinks $net] +]"
        } else {
            lappend pins "$pin=[$net getName]"
        }
    }
    set origin [$inst getOrigin]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
    format "%-7d %-28s %-26s %10.3f %10.3f %-6s %s" $cluster [$inst getName] \
        [[$inst getMaster] getName] [expr {double([lindex $origin 0]) / $unit}] \
        [expr {double([lindex $origin 1]) / $unit}] [$inst getOrient] [join [lsort $pins] ,]
}

proc spare_instances {} {
    lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set inst
    }]
}

proc write_spare_map {file} {
    set map [open $file w]
    puts $map [format "%-7s %-28s %-26s %10s %10s %-6s %s" cluster instance master x_um y_um orient pins]
    foreach inst [spare_instances] {
        puts $map [spare_record $inst]
    }
    close $map
}

# The clock of a register is the port reached from its clock pin back
# through buffers, inverters and clock gates.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
