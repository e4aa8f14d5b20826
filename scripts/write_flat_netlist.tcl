# ----------------------------------------------------------------------------
# write_flat_netlist.tcl  Top and tile netlists joined into one module
# ----------------------------------------------------------------------------

# Usage: TILE_NETLIST=FILE CORE_NETLIST=FILE NETLIST=FILE
#        run by the layout tool (make views)
source $::env(TILE_SETTINGS)
set tile_flavours $design(flavours)
source $::env(CORE_SETTINGS)
source flow/common/platform.tcl
set flavours [lsort -unique [concat $tile_flavours $design(flavours)]]

# Cells of every flavour in use and the SRAMs. The tile is linked from its
# netlist, so each copy's cells take the copy's instance name as a prefix.
read_lef $platform(tech_lef)
foreach lef [platform_lefs $flavours] {
    read_lef $lef
}
foreach lef $design(macro_lefs) {
    if {![string match *gemm_tile* [file tail $lef]]} {
        read_lef $lef
    }
}
foreach lib [platform_libs SS $flavours] {
    read_liberty $lib
}
foreach lib $design(macro_libs) {
    if {![string match *gemm_tile* [file tail $lib]]} {
        read_liberty $lib
    }
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(CORE_NETLIST)
link_design gemm_core

write_verilog $::env(NETLIST)
puts "write_flat_netlist: [llength [[ord::get_db_block] getInsts]] cells in $::env(NETLIST)"
