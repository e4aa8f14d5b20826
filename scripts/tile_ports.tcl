# ----------------------------------------------------------------------------
# tile_ports.tcl  Worst slack through each port of every tile copy
# ----------------------------------------------------------------------------

# Usage: sourced in sta once the top is linked, flat or on tile views.
#
# A path through an input port ends at the pins that it feeds inside the
# tile, and one through an output port at the pins that it feeds outside,
# so the least slack at those pins is the slack through the port. That
# holds both flat and with the tile as a timing view, whose input pins are
# themselves the endpoints.
proc tile_port_slacks {} {
    set rows {}
    foreach tile [get_cells -filter "ref_name == gemm_tile" *] {
        set prefix "[get_full_name $tile]/"
        foreach port [get_pins -of_objects $tile] {
            set name [get_full_name $port]
            set direction [get_property $port direction]
            if {$name eq "${prefix}clk"} {
                continue
            }
            set ends {}
            foreach net [get_nets -quiet -of_objects $port] {
                set pins [$net connected_pin_iterator]
                while {[$pins has_next]} {
                    set pin [$pins next]
                    if {[get_property $pin is_hierarchical]} {
                        continue
                    }
                    set inside [string equal -length [string length $prefix] $prefix [get_full_name $pin]]
                    if {$direction eq "input" && $inside} {
                        lappend ends $pin
                    } elseif {$direction eq "output" && !$inside && [tile_load $pin]} {
                        lappend ends $pin
                    }
                }
                $pins finish
            }
            set setup ""
            set hold  ""
            foreach pin $ends {
                set setup [least $setup [get_property $pin slack_max]]
                set hold  [least $hold  [get_property $pin slack_min]]
            }
            lappend rows [list $name $setup $hold]
        }
    }
    return $rows
}

# A load is a cell input or an output port of the top.
proc tile_load {pin} {
    set direction [get_property $pin direction]
    if {[get_property $pin is_port]} {
        return [expr {$direction eq "output"}]
    }
    expr {$direction eq "input"}
}

# Least of two slacks, where "" and INF stand for no constrained path
proc least {slack other} {
    if {![string is double -strict $other] || $other > 1e20} {
        return $slack
    }
    if {$slack eq "" || $other < $slack} {
        return $other
    }
    return $slack
}
