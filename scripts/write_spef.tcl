# ----------------------------------------------------------------------------
# write_spef.tcl  Extracted parasitics of a routed level for the own checks
# ----------------------------------------------------------------------------

# Usage: CHECK_DEF=FILE SETTINGS=FILE RUN_DIR=FOLDER SPEF=FILE
#        openroad -no_init -no_splash -exit scripts/write_spef.tcl
source scripts/read_layout.tcl

# A placed layout has no wires to extract, and its timing would look ideal.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    error "write_spef: $::env(CHECK_DEF) has no routed net"
}

# ASAP7 has one extraction rule set, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform(dir)/rcx_patterns.rules
write_spef $::env(SPEF)
puts "write_spef: $routed routed nets of $::env(CHECK_DEF) in $::env(SPEF)"
