# ----------------------------------------------------------------------------
# check_flat_netlist.tcl  Flat core netlist against its hierarchical one
# ----------------------------------------------------------------------------

# Usage: VIEWS=FOLDER sta -no_splash -exit scripts/check_flat_netlist.tcl
source $::env(TILE_SETTINGS)
set tile_flavours $design(flavours)
source $::env(CORE_SETTINGS)
source flow/common/platform.tcl
set handoff $::env(VIEWS)

set tile_netlist $handoff/gemm_tile/gemm_tile.v
set core_netlist $handoff/gemm_core/gemm_core.v
set flat_netlist $handoff/gemm_core/gemm_core_flat.v
foreach file [list $tile_netlist $core_netlist $flat_netlist] {
    if {![file exists $file]} {
        error "check_flat_netlist: no $file"
    }
}

foreach lib [platform_libs SS [lsort -unique [concat $tile_flavours $design(flavours)]]] {
    read_liberty $lib
}
foreach lib $design(macro_libs) {
    if {![string match *gemm_tile* [file tail $lib]]} {
        read_liberty $lib
    }
}

# Leaf cells of the linked design, counted by library cell
proc census {} {
    set counts {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} {
            continue
        }
        dict incr counts [get_property $cell ref_name]
    }
    return $counts
}

proc total {counts} {
    tcl::mathop::+ {*}[dict values $counts]
}

# ----------------------------------------------------------------------------
# Hierarchical, then flat
# ----------------------------------------------------------------------------
# The flat netlist's module has the top's name, so it is read once the
# hierarchical design has been counted, and takes that module's place.
read_verilog $tile_netlist
read_verilog $core_netlist
link_design gemm_core
set tiles [llength [get_cells -filter "ref_name == gemm_tile" *]]
set hierarchical [census]

read_verilog $flat_netlist
link_design gemm_core
set flat [census]
set hierarchies [llength [get_cells -hierarchical -filter "is_hierarchical == 1" *]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set failed 0
foreach master [lsort -unique [concat [dict keys $hierarchical] [dict keys $flat]]] {
    set one   [expr {[dict exists $hierarchical $master] ? [dict get $hierarchical $master] : 0}]
    set other [expr {[dict exists $flat $master] ? [dict get $flat $master] : 0}]
    if {$one != $other} {
        puts "FAIL $master: $one in the hierarchical netlist, $other in the flat one"
        incr failed
    }
}
if {$hierarchies} {
    puts "FAIL the flat netlist has $hierarchies hierarchical cells"
    incr failed
}
puts "flat netlist: [total $flat] leaf cells of [dict size $flat] kinds, hierarchical [total $hierarchical] with $tiles tiles"
if {$failed || $tiles == 0} {
    error "check_flat_netlist: $flat_netlist differs from the hierarchical netlist"
}
