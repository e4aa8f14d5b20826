# ----------------------------------------------------------------------------
# flat_design.tcl  Top and tile copies read flat with their parasitics
# ----------------------------------------------------------------------------

# Usage: sourced in sta with TILE_SETTINGS, CORE_SETTINGS, CORNER,
# CORE_NETLIST, CORE_SPEF, TILE_NETLIST and TILE_SPEF set, after the
# variables mode and sdc name the constraints.
source $::env(TILE_SETTINGS)
set tile_flavours $design(flavours)
source $::env(CORE_SETTINGS)
source flow/common/platform.tcl
set corner $::env(CORNER)

foreach file [list $::env(CORE_NETLIST) $::env(CORE_SPEF) $::env(TILE_NETLIST) $::env(TILE_SPEF) $sdc] {
    if {![file exists $file]} {
        error "flat_design: no $file"
    }
}

# Cells of every flavour in use, and the SRAMs. The tile comes from its
# netlist, so its timing views stay unread.
foreach lib [platform_libs $corner [lsort -unique [concat $tile_flavours $design(flavours)]]] {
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

# Constraints come before the parasitics, which a later set_load would
# leave timed without.
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

read_spef $::env(CORE_SPEF)
set tiles [get_cells -filter "ref_name == gemm_tile" *]
if {[llength $tiles] == 0} {
    error "flat_design: no gemm_tile in $::env(CORE_NETLIST)"
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
source scripts/parasitics.tcl
require_parasitics flat_design
puts "flat_design: gemm_core with [llength $tiles] tiles, $mode mode at $corner"
