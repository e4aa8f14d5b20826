# ----------------------------------------------------------------------------
# open_keepout.tcl  Keep-out notch cut into the top's abstract
# ----------------------------------------------------------------------------

# Usage: SETTINGS=FILE LEF_IN=FILE LEF_OUT=FILE tclsh flow/gemm_core/open_keepout.tcl
source $::env(SETTINGS)
set top $design(top)

set source [open $::env(LEF_IN)]
set lines [split [read $source] "\n"]
close $source

proc stop {text} {
    puts stderr "Error: open_keepout: $text"
    exit 1
}

# ----------------------------------------------------------------------------
# Units, outline and obstructions of the top's macro
# ----------------------------------------------------------------------------
set unit ""
set size ""
set macro -1
set first -1
set last  -1
set index 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        DATABASE {
            set unit [lindex $words 2]
        }
        MACRO {
            if {[lindex $words 1] eq $top} {
                set macro $index
            }
        }
        SIZE {
            if {$macro >= 0 && $size eq ""} {
                set size [list [lindex $words 1] [lindex $words 3]]
            }
        }
        OBS {
            if {$macro >= 0 && $first < 0} {
                set first $index
            }
        }
        END {
            if {$first >= 0 && $last < 0 && [llength $words] == 1} {
                set last $index
            }
        }
    }
    incr index
}
if {$unit eq "" || $size eq "" || $first < 0 || $last < 0} {
    stop "$::env(LEF_IN) has no units, or no macro $top with a size and obstructions"
}

proc dbu {microns} {
    expr {round($microns * $::unit)}
}

proc microns {dbu} {
    set text [format %.6f [expr {double($dbu) / $::unit}]]
    string trimright [string trimright $text 0] .
}

lassign [lmap value $size {dbu $value}] width height
set notch [dbu $floorplan(keepout)]
set notch_y [expr {$height - $notch}]

# Each layer's rectangles, in the order written
set order {}
set layer ""
foreach line [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} {
        continue
    }
    switch -- [lindex $words 0] {
        LAYER {
            set layer [lindex $words 1]
            lappend order $layer
        }
        RECT {
            dict lappend rects $layer [lmap value [lrange $words 1 4] {dbu $value}]
        }
        default {
            stop "obstruction statement [lindex $words 0] on $layer is not read here"
        }
    }
}

# ----------------------------------------------------------------------------
# Layers open and closed over the keep-out
# ----------------------------------------------------------------------------
# The tool closes every layer in use with one rectangle over the outline.
# The layers that the top crosses the keep-out on, the routing layers above
# floorplan(keepout_layers), stay so; every other layer, the implants
# included, takes the outline less the notch.
set highest_open [tcl::mathfunc::max {*}[lmap layer $floorplan(keepout_layers) {string range $layer 1 end}]]
set outline [list 0 0 $width $height]
set open   {}
set closed {}
foreach layer $order {
    if {[dict get $rects $layer] ne [list $outline]} {
        stop "$layer is not one rectangle over the outline: [llength [dict get $rects $layer]] rectangles"
    }
    if {[regexp {^M(\d+)$} $layer -> level] && $level > $highest_open} {
        lappend closed $layer
    } else {
        lappend open $layer
    }
}
foreach layer $floorplan(keepout_layers) {
    if {$layer ni $open} {
        stop "the abstract has no obstruction on $layer"
    }
}

# ----------------------------------------------------------------------------
# Obstructions and footprint
# ----------------------------------------------------------------------------
proc rect_line {x0 y0 x1 y1} {
    format "     RECT  %s %s %s %s ;" [microns $x0] [microns $y0] [microns $x1] [microns $y1]
}

set written [list "  OBS"]
foreach layer $order {
    lappend written "    LAYER $layer ;"
    if {$layer in $closed} {
        lappend written [rect_line {*}$outline]
    } else {
        lappend written [rect_line 0 0 $width $notch_y]
        lappend written [rect_line $notch $notch_y $width $height]
    }
}

# The footprint goes last. OpenROAD drops every obstruction that follows a
# layer its technology lacks, and the kit's technology LEF has no OVERLAP
# layer.
set footprint [list 0 0 $width 0 $width $height $notch $height $notch $notch_y 0 $notch_y]
lappend written "    LAYER OVERLAP ;"
lappend written "     POLYGON  [join [lmap value $footprint {microns $value}]] ;"

set result [concat [lrange $lines 0 [expr {$first - 1}]] $written [lrange $lines $last end]]
set target [open $::env(LEF_OUT) w]
puts -nonewline $target [join $result "\n"]
close $target
puts "open_keepout: $top notch [microns $notch] x [microns $notch] um at the northwest corner,\
    open on [join $open {, }], closed on [join $closed {, }]"
