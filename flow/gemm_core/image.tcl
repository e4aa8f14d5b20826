# ----------------------------------------------------------------------------
# image.tcl  Picture of the placed or routed top for the documents
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
source flow/common/platform.tcl

read_lef $platform(tech_lef)
foreach lef [platform_lefs $design(flavours)] {
    read_lef $lef
}
foreach lef $design(macro_lefs) {
    if {[file pathtype $lef] eq "relative" && ![file exists $lef]} {
        set lef [file join $::env(RUN_DIR) $lef]
    }
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# 600 pixels tall
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dy] / [[ord::get_db_block] getDbUnitsPerMicron] / 600.0}]

# ----------------------------------------------------------------------------
# Placement or routed view
# ----------------------------------------------------------------------------
# Display controls work only in the viewer, which runs here without a window.
# The routed view shows the macros and the wires of M4 to M7, where the
# top's own routes run, over the keep-out and the tiles too.
if {$::env(IMAGE_VIEW) eq "routed"} {
    set controls {
        "Layers/M4" "Layers/M5" "Layers/M6" "Layers/M7"
        "Nets/Signal" "Nets/Clock" "Shape Types/Routing/*" "Shape Types/Pins"
        "Instances/*" "Misc/Instances/Names"
        "Misc/Instances/Blockages" "Misc/Scale bar"
    }
} else {
    set controls {
        "Layers/*" "Instances/*" "Shape Types/*" "Instances/StdCells/*"
        "Misc/Instances/Names" "Misc/Instances/Blockages" "Misc/Regions"
        "Misc/Scale bar" "Misc/Detailed view"
    }
}
if {$::env(IMAGE_VIEW) eq "routed"} {
    set hidden {"Instances/StdCells/*" "Instances/Physical/*"}
} else {
    set hidden {"Shape Types/Routing/*" "Instances/Physical/*"}
}

set view {
    gui::fit
    gui::set_display_controls "*" visible false
    foreach control $::controls {
        gui::set_display_controls $control visible true
    }
    foreach control $::hidden {
        gui::set_display_controls $control visible false
    }
    save_image -resolution $::resolution $::env(IMAGE)
}
gui::show $view false
