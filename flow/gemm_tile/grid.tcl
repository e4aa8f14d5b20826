# ----------------------------------------------------------------------------
# grid.tcl  Tile power grid of M1 and M2 rails and M5 straps
# ----------------------------------------------------------------------------

source flow/common/setup.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------
# One strap pair at the west side of every PE column keeps the middle of
# each column free for its north and south pins.
set first_bus    [lindex $pins(columns) 0 0]
set first_bits   [lindex $pins(columns) 0 2]
set columns      [expr {[llength [get_ports $first_bus\[*\]]] / $first_bits}]
set column_width [expr {[microns [[$block getCoreArea] dx]] / $columns}]

define_pdn_grid -name tile -voltage_domains CORE -pins $grid(strap_layer)
foreach layer $grid(rail_layers) {
    add_pdn_stripe -grid tile -layer $layer -width $grid(rail_width) -followpins
}
add_pdn_stripe -grid tile -layer $grid(strap_layer) \
    -width $grid(strap_width) -spacing $grid(strap_spacing) \
    -pitch $column_width -offset 0 -snap_to_grid
add_pdn_connect -grid tile -layers $grid(rail_layers)
add_pdn_connect -grid tile -layers [list [lindex $grid(rail_layers) end] $grid(strap_layer)]
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
