# ----------------------------------------------------------------------------
# netlist.tcl  Verilog netlist of a layout database
# ----------------------------------------------------------------------------

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Ports left out of the netlist, bus bits by the name of their bus
foreach bterm [$block getBTerms] {
    regsub {\[\d+\]$} [$bterm getName] {} port
    if {$port in $::env(REMOVED_PORTS)} {
        odb::dbBTerm_destroy $bterm
    }
}

# Cells with supply pins alone, such as taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST)
