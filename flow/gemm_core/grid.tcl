# ----------------------------------------------------------------------------
# grid.tcl  Top power grid joined to the tile and SRAM supply pins
# ----------------------------------------------------------------------------

source flow/common/setup.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell rows and straps over the whole core
# ----------------------------------------------------------------------------
# The rails reach M6 through M5 straps between the macros. M6 and M7 run
# over everything, the tiles and the keep-out included.
set top_layer [lindex $grid(top_straps) end 0]
define_pdn_grid -name core -voltage_domains CORE -pins $grid(strap_layer)
foreach layer $grid(rail_layers) {
    add_pdn_stripe -grid core -layer $layer -width $grid(rail_width) -followpins
}
foreach strap [concat [list $grid(cell_straps)] $grid(top_straps)] {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset -snap_to_grid
}
set cell_layer [lindex $grid(cell_straps) 0]
add_pdn_connect -grid core -layers $grid(rail_layers)
add_pdn_connect -grid core -layers [list [lindex $grid(rail_layers) end] $cell_layer]
add_pdn_connect -grid core -layers [list $cell_layer [lindex $grid(top_straps) 0 0]]
add_pdn_connect -grid core -layers [list [lindex $grid(top_straps) 0 0] $top_layer] \
    -cut_pitch $grid(top_cut_pitch)

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the macro. M5 straps over each
# macro join them to the M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_.*} \
    -halo $grid(macro_halo)
lassign $grid(sram_straps) layer width spacing pitch offset
add_pdn_stripe -grid sram -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset -snap_to_grid
add_pdn_connect -grid sram -layers [list M4 $layer]
add_pdn_connect -grid sram -layers [list $layer [lindex $grid(top_straps) 0 0]]

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The tile's M5 straps are its supply pins, joined where the top's M6
# straps cross them.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells {gemm_tile} \
    -halo $grid(macro_halo)
add_pdn_connect -grid tile -layers [list M5 [lindex $grid(top_straps) 0 0]]

pdngen

save_stage
