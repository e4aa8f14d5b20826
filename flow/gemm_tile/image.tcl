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

# 300 pixels tall
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dy] / [[ord::get_db_block] getDbUnitsPerMicron] / 300.0}]

# ----------------------------------------------------------------------------
# Routed view of M4 and M5
# ----------------------------------------------------------------------------
# Display controls work only in the viewer, which runs here without a window.
# The lower layers are left out, which keeps the picture small and the
# column pins and the west pins clear.
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/M4" visible true
    gui::set_display_controls "Layers/M5" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $::resolution $::env(IMAGE)
}
gui::show $view false
