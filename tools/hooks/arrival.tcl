# ----------------------------------------------------------------------------
# arrival.tcl  laypnr reading of a clock's arrival at one pin
# ----------------------------------------------------------------------------

# Rising arrival of a clock at a pin, early and late, at one corner, from
# laypnr's report_arrival
proc pin_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "pin_arrival: no rising arrival of $clock at [get_full_name $pin]"
    }
    list $early $late
}
