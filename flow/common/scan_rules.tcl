# ----------------------------------------------------------------------------
# scan_rules.tcl  Flops that become scan flops, and their twins
# ----------------------------------------------------------------------------

# The ASAP7 scan flop of the same edge, drive and flavour, or "" where the
# instance stays as it is: asynchronous flops have no twin.
proc scan_twin {inst} {
    global scan
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> edge drive flavour]} {
        return ""
    }
    foreach pattern $scan(exclude) {
        if {[string match $pattern [$inst getName]]} {
            return ""
        }
    }
    return [[ord::get_db] findMaster SDF${edge}${drive}_ASAP7_75t_${flavour}]
}
