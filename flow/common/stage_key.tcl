# ----------------------------------------------------------------------------
# stage_key.tcl  Content key of a flow stage's inputs
# ----------------------------------------------------------------------------

# Usage: tclsh stage_key.tcl KEY SETTINGS ARRAYS WORDS FILE..
# The key covers the settings arrays that the stage reads, the words given,
# and the content of each file given (a previous stage's key among them), of
# the files that the arrays name under "sdc", "sources", "include",
# "macro_lefs" and "macro_libs" (a relative view that the repository lacks
# lies in RUN_DIR), and of the flow scripts that a script sources. It is
# rewritten only when it changes, so make sees a new date exactly then.

lassign $argv key_file settings arrays words
set files [lrange $argv 4 end]
source $settings

proc digest {text} {
    lindex [exec sha256sum << $text] 0
}

set text "words $words\n"
foreach name $arrays {
    if {![array exists $name]} {
        continue
    }
    foreach element [lsort [array names $name]] {
        set value [set ${name}($element)]
        append text "$name\($element\) [list $value]\n"
        switch -- $element {
            sdc -
            sources {
                foreach pattern $value {
                    lappend files {*}[glob $pattern]
                }
            }
            include {
                foreach folder $value {
                    lappend files {*}[glob -nocomplain $folder/*.vh]
                }
            }
            macro_lefs -
            macro_libs {
                foreach file $value {
                    if {[file pathtype $file] eq "relative" && ![file exists $file]} {
                        set file [file join $::env(RUN_DIR) $file]
                    }
                    lappend files $file
                }
            }
        }
    }
}
for {set index 0} {$index < [llength $files]} {incr index} {
    set file [lindex $files $index]
    if {[file extension $file] eq ".tcl"} {
        set channel [open $file]
        foreach {- sourced} [regexp -all -inline -line {^\s*source\s+(flow/\S+\.tcl)} [read $channel]] {
            if {$sourced ni $files} {
                lappend files $sourced
            }
        }
        close $channel
    }
}
foreach file [lsort -unique $files] {
    append text "$file [lindex [exec sha256sum $file] 0]\n"
}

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
