# ----------------------------------------------------------------------------
# stage_key.tcl  Content key of a flow stage's inputs
# ----------------------------------------------------------------------------

# Usage: tclsh stage_key.tcl KEY SETTINGS ARRAYS WORDS FILE..
# The key covers the settings arrays that the stage reads, the words given,
# and the content of each file given (a previous stage's key among them), of
# the files that the arrays name under "sdc", "sources", "include",
# "macro_lefs" and "macro_libs" (also by corner, as "macro_libs,FF"; a
# relative view that the repository lacks lies in RUN_DIR) or as a plain
# file, and of every script that a covered script names. It is rewritten
# only when it changes, so make sees a new date exactly then, and
# KEY.inputs lists what it covers.

lassign $argv key_file settings arrays words
set files [lrange $argv 4 end]
source $settings
source flow/common/platform.tcl

set repository [file normalize [pwd]]
set run_dir    [file normalize $::env(RUN_DIR)]
set build_dir  [file dirname $run_dir]
set level_dir  [file dirname $settings]

proc digest {text} {
    lindex [exec sha256sum << $text] 0
}

proc inside {path folder} {
    expr {$path eq $folder || [string first $folder/ $path] == 0}
}

# Path of a file from a folder, with .. where it lies beside the folder
proc relative {path folder} {
    set to   [file split $path]
    set from [file split $folder]
    set common 0
    while {$common < [llength $from] && $common < [llength $to]
           && [lindex $from $common] eq [lindex $to $common]} {
        incr common
    }
    set parts [lrepeat [expr {[llength $from] - $common}] ..]
    lappend parts {*}[lrange $to $common end]
    if {[llength $parts] == 0} {
        return .
    }
    file join {*}$parts
}

# Name of a file in the key. A file that the settings or a script name
# keeps the name that they give it. Any other is named from the run folder
# where it lies in the build folder, else from the repository's root, so
# that the key does not change with the build folder.
set literal {}
proc named {file} {
    global literal
    set name $file
    if {[file pathtype $file] eq "relative"} {
        set name [file join {*}[lmap part [file split $file] {
            if {$part eq "."} {
                continue
            }
            set part
        }]]
    }
    dict set literal [file normalize $file] $name
    return $file
}

proc key_name {file} {
    global literal repository run_dir build_dir
    set path [file normalize $file]
    if {[dict exists $literal $path]} {
        return [dict get $literal $path]
    }
    if {[inside $path $build_dir]} {
        return RUN_DIR/[relative $path $run_dir]
    }
    if {[inside $path $repository]} {
        return [relative $path $repository]
    }
    return $path
}

# ----------------------------------------------------------------------------
# Scripts that a script names
# ----------------------------------------------------------------------------
# A script counts where it is sourced, run through exec or given to a tool,
# so every path of the repository's flow, scripts, tools and constraints
# that a Tcl, SDC or Python file names is covered, with the level's own
# script beside each common one that it names. Sourced platform scripts and
# sourced files by absolute path (the sign-off helper of the constraints)
# count too, and so do the sibling modules that a Python script imports.
proc named_scripts {file} {
    global platform level_dir
    set channel [open $file]
    set text [read $channel]
    close $channel

    set found {}
    foreach token [regexp -all -inline {[-\w./$:()]+\.(?:tcl|sdc|py)} $text] {
        if {[regexp {^(flow|scripts|tools|constraints)/} $token]} {
            lappend found $token
            if {[regexp {^flow/common/([-\w]+\.tcl)$} $token -> name]} {
                lappend found [file join $level_dir $name]
            }
        }
    }
    foreach {- name} [regexp -all -inline -line {^\s*source\s+\$platform\((\w+)\)} $text] {
        if {[info exists platform($name)]} {
            lappend found $platform($name)
        }
    }
    foreach {- path} [regexp -all -inline -line {^\s*source\s+(/[^\s;]+)} $text] {
        lappend found $path
    }
    if {[file extension $file] eq ".py"} {
        foreach {- module} [regexp -all -inline -line {^\s*(?:from|import)\s+(\w+)} $text] {
            lappend found [file join [file dirname $file] $module.py]
        }
    }
    lmap path $found {
        if {![file isfile $path]} {
            continue
        }
        set path
    }
}

# ----------------------------------------------------------------------------
# Settings and the files that they name
# ----------------------------------------------------------------------------
set text "words $words\n"
foreach name $arrays {
    if {![array exists $name]} {
        continue
    }
    foreach element [lsort [array names $name]] {
        set value [set ${name}($element)]
        append text "$name\($element\) [list $value]\n"
        switch -glob -- $element {
            sdc -
            sources {
                foreach pattern $value {
                    lappend files {*}[lmap file [glob $pattern] {named $file}]
                }
            }
            include {
                foreach folder $value {
                    lappend files {*}[lmap file [glob -nocomplain $folder/*.vh] {named $file}]
                }
            }
            macro_lefs -
            macro_libs* {
                foreach file $value {
                    if {[file pathtype $file] eq "relative" && ![file exists $file]} {
                        lappend files [file join $::env(RUN_DIR) $file]
                    } else {
                        lappend files [named $file]
                    }
                }
            }
            default {
                # Other files that a setting names, such as the tile's chain table
                if {![catch {llength $value}]} {
                    foreach word $value {
                        if {[file isfile $word]} {
                            lappend files [named $word]
                        }
                    }
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Content of every file
# ----------------------------------------------------------------------------
set covered {}
for {set index 0} {$index < [llength $files]} {incr index} {
    set file [lindex $files $index]
    set path [file normalize $file]
    if {[dict exists $covered $path]} {
        continue
    }
    dict set covered $path [key_name $file]
    if {[file extension $file] in {.tcl .sdc .py}} {
        foreach script [named_scripts $file] {
            lappend files [named $script]
        }
    }
}
set lines {}
dict for {path name} $covered {
    lappend lines "$name [lindex [exec sha256sum $path] 0]"
}
append text [join [lsort $lines] \n] \n

set key [digest $text]
if {[file exists $key_file]} {
    set channel [open $key_file]
    set old [string trim [read $channel]]
    close $channel
    if {$old eq $key} {
        exit 0
    }
}
set channel [open $key_file w]
puts $channel $key
close $channel

# What the key covers, to tell why a stage runs again
set channel [open $key_file.inputs w]
puts -nonewline $channel $text
close $channel
