# ----------------------------------------------------------------------------
# views.tcl  Abstract and one corner's timing view of the routed top
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
source flow/common/platform.tcl
set out_dir  $::env(VIEWS_DIR)
set work_dir $::env(WORK_DIR)
set corner   $::env(CORNER)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Routed top at this corner alone
# ----------------------------------------------------------------------------
# Each tile is read as its own hand-off view of this corner, and the SRAMs
# as their one typical view.
read_db $::env(CORE_DB)
foreach lib [platform_libs $corner $design(flavours)] {
    read_liberty $lib
}
read_liberty $::env(TILE_VIEWS)/gemm_tile_[string tolower $corner].lib
foreach lib $design(macro_libs) {
    if {![string match *gemm_tile* [file tail $lib]]} {
        read_liberty $lib
    }
}

# ----------------------------------------------------------------------------
# Constraints without the port driver
# ----------------------------------------------------------------------------
# A driving cell on the clock ports would be counted into every arc of the
# view, which the chip times through its own clock tree.
set source [open $design(sdc)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set sdc $work_dir/gemm_core.views.$corner.sdc
set copy [open $sdc w]
puts $copy [join $kept "\n"]
close $copy

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Plain tables and the routed wires
# ----------------------------------------------------------------------------
source $::env(VIEWS_SETTINGS)
read_spef $::env(CORE_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set name gemm_core_[string tolower $corner]
write_timing_model -library_name $name -cell_name gemm_core $out_dir/$name.lib

# The top routes on every layer up to M7, so the tool's abstract closes M1
# to M7 over the whole outline, the keep-out with it. The views rule cuts
# the keep-out out of M1 to M5 afterwards.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $work_dir/gemm_core.tool.lef
}
