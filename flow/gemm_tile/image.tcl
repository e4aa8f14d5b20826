# ----------------------------------------------------------------------------
# image.tcl  Picture of the routed tile for the documents
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
source flow/common/platform.tcl

read_lef $platform(tech_lef)
foreach lef [platform_lefs $design(flavours)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# 400 pixels tall
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dy] / [[ord::get_db_block] getDbUnitsPerMicron] / 400.0}]

# ----------------------------------------------------------------------------
# Routed view
# ----------------------------------------------------------------------------
# Display controls work only in the viewer, which runs here without a window.
set view {
    gui::fit
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $::resolution $::env(IMAGE)
}
gui::show $view false
