# ----------------------------------------------------------------------------
# image.tcl  Picture of the placed top for the documents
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
# Placement view
# ----------------------------------------------------------------------------
# Display controls work only in the viewer, which runs here without a window.
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Regions" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    save_image -resolution $::resolution $::env(IMAGE)
}
gui::show $view false
