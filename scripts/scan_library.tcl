# ----------------------------------------------------------------------------
# scan_library.tcl  Combinational cell models of every flavour in use
# ----------------------------------------------------------------------------

# Usage: tclsh scan_library.tcl OUT SUFFIXES FILE..
# The kit's models are written for RVT alone. Each module of the files is
# copied once for each suffix given (R L), and the files' primitives, which
# only the sequential cells use, are left out.
lassign $argv out suffixes
set files [lrange $argv 2 end]

set channel [open $out w]
puts $channel "`timescale 1ns/1ps"
foreach file $files {
    set source [open $file]
    set text [read $source]
    close $source
    foreach module [regexp -all -inline {\nmodule .*?\nendmodule} $text] {
        foreach suffix $suffixes {
            puts $channel [regsub -all {_ASAP7_75t_R\M} $module "_ASAP7_75t_$suffix"]
        }
    }
}
close $channel
