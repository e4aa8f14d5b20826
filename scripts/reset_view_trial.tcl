# ----------------------------------------------------------------------------
# reset_view_trial.tcl  Core timing view with reset arcs from ideal clocks
# ----------------------------------------------------------------------------

# Usage: SETTINGS=FILE CORNER=SS|TT|FF CORE_DB=FILE CORE_SPEF=FILE
#        TILE_VIEWS=FOLDER VIEWS_SETTINGS=FILE VIEWS_DIR=FOLDER
#        WORK_DIR=FOLDER THREADS=N, run in the layout tool as
#        flow/gemm_core/views.tcl is, in whose place the views rule runs it
#        where the core's settings set views(reset_arcs) to ideal
source $::env(SETTINGS)
source flow/common/platform.tcl
set out_dir  $::env(VIEWS_DIR)
set work_dir $::env(WORK_DIR)
set corner   $::env(CORNER)
set name     gemm_core_[string tolower $corner]
set_thread_count $::env(THREADS)
file mkdir $out_dir $work_dir

# ----------------------------------------------------------------------------
# Routed top at this corner alone
# ----------------------------------------------------------------------------
read_db $::env(CORE_DB)
foreach lib [platform_libs $corner $design(flavours)] {
    read_liberty $lib
}
read_liberty $::env(TILE_VIEWS)/gemm_tile_[string tolower $corner].lib
foreach lib $design(macro_libs) {
    if {![string match *gemm_tile* [file tail $lib]]} {
        read_liberty $lib
    }
}

# ----------------------------------------------------------------------------
# Constraints without the port driver
# ----------------------------------------------------------------------------
set source [open $design(sdc)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set sdc $work_dir/gemm_core.views.$corner.sdc
set copy [open $sdc w]
puts $copy [join $kept "\n"]
close $copy

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(VIEWS_SETTINGS)
read_spef $::env(CORE_SPEF)

# ----------------------------------------------------------------------------
# Views with the tree and with ideal clocks
# ----------------------------------------------------------------------------
# The model writer sets each input check against the clock pin less the
# tree's insertion at the capturing register. The constraints bound the
# resets with -ignore_clock_latency, so that credit is not theirs to take:
# the reset arcs are written a second time with ideal clocks, where the
# insertion is zero and the arc is the port's delay plus the pin's
# recovery or setup.
set propagated $work_dir/$name.propagated.lib
set ideal      $work_dir/$name.ideal.lib
write_timing_model -library_name $name -cell_name gemm_core $propagated
unset_propagated_clock [all_clocks]
write_timing_model -library_name $name -cell_name gemm_core $ideal

# ----------------------------------------------------------------------------
# Liberty groups
# ----------------------------------------------------------------------------
proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# group_end TEXT START: index of the brace that closes the group whose
# opening brace is the first at or after START
proc group_end {text start} {
    set open  [string first "\{" $text $start]
    set depth 0
    set length [string length $text]
    for {set index $open} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return $index
                }
            }
        }
    }
    error "reset_view_trial: unclosed group at $start"
}

# pin_range TEXT PORT: first and last index of the port's pin group
proc pin_range {text port} {
    set start [string first "pin(\"$port\")" $text]
    if {$start < 0} {
        error "reset_view_trial: no pin $port"
    }
    set start [string last "\n" $text $start]
    return [list [expr {$start + 1}] [group_end $text $start]]
}

# timing_groups TEXT: the timing() groups of a pin group, each with its
# leading indent
proc timing_groups {text} {
    set groups {}
    set start 0
    while {[set start [string first "timing() \{" $text $start]] >= 0} {
        set line [expr {[string last "\n" $text $start] + 1}]
        set end  [group_end $text $start]
        lappend groups [string range $text $line $end]
        set start $end
    }
    return $groups
}

# template TEXT NAME: the lu_table_template group NAME
proc template {text template_name} {
    set start [string first "lu_table_template($template_name)" $text]
    if {$start < 0} {
        error "reset_view_trial: no template $template_name"
    }
    set line [expr {[string last "\n" $text $start] + 1}]
    return [string range $text $line [group_end $text $start]]
}

# ----------------------------------------------------------------------------
# Reset arcs of the ideal view in the view with the tree
# ----------------------------------------------------------------------------
# Every other group stays as the tree's view wrote it. The ideal view's
# templates are carried over under names of their own. The arcs keep the
# setup type that the writer gives them, because rst_n's arc against hclk
# also holds its path into the job crossing's D pin, and a recovery arc
# would go untimed where a timer has recovery checks off.
set text  [read_text $propagated]
set other [read_text $ideal]
set templates {}
foreach port {rst_n hresetn} {
    lassign [pin_range $other $port] first last
    set arcs {}
    foreach group [timing_groups [string range $other $first $last]] {
        if {![regexp {timing_type : (setup|recovery)_(rising|falling);} $group]} {
            continue
        }
        foreach {- used} [regexp -all -inline {_constraint\((\w+)\)} $group] {
            if {$used ne "scalar"} {
                dict set templates $used [template $other $used]
                set group [string map [list "_constraint($used)" "_constraint(reset_$used)"] $group]
            }
        }
        lappend arcs $group
    }
    if {![llength $arcs]} {
        error "reset_view_trial: no check on $port at $corner with ideal clocks"
    }

    lassign [pin_range $text $port] first last
    set pin [string range $text $first $last]
    set kept {}
    foreach group [timing_groups $pin] {
        if {![regexp {timing_type : (setup|recovery)_(rising|falling);} $group]} {
            lappend kept $group
        }
    }
    set head [string range $pin 0 [string first "      timing() \{" $pin]-1]
    if {$head eq ""} {
        error "reset_view_trial: no arc on $port at $corner"
    }
    set pin "$head[join [concat $kept $arcs] "\n"]\n    \}"
    set text [string replace $text $first $last $pin]
}
set anchor [string first "lu_table_template(" $text]
set anchor [expr {[string last "\n" $text $anchor] + 1}]
set added {}
dict for {template_name group} $templates {
    append added [regsub "lu_table_template\\($template_name\\)" $group "lu_table_template(reset_$template_name)"] "\n"
}
set text [string range $text 0 $anchor-1]$added[string range $text $anchor end]

set file [open $out_dir/$name.lib w]
puts -nonewline $file $text
close $file
puts "reset_view_trial: $out_dir/$name.lib, reset arcs of rst_n and hresetn from ideal clocks"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# As in flow/gemm_core/views.tcl, the tool's abstract closes M1 to M7, and
# the views rule cuts the keep-out out of M1 to M5 afterwards.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $work_dir/gemm_core.tool.lef
}
