# ----------------------------------------------------------------------------
# views.tcl  Abstract and one corner's timing view of the routed tile
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
source flow/common/platform.tcl
set run_dir $::env(RUN_DIR)
set corner  $::env(CORNER)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Routed tile at this corner alone
# ----------------------------------------------------------------------------
# With several corners in one session every view would take the slow
# corner's clock to output, which hides hold at the top.
read_db $::env(TILE_DB)
foreach lib [platform_libs $corner $design(flavours)] {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Constraints without the port driver
# ----------------------------------------------------------------------------
# A driving cell on the clock port would be counted into every arc of the
# view (about 25 ps), which the top already times through its own buffers.
set source [open $design(sdc)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set sdc $run_dir/gemm_tile.views.sdc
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

# The wires are those of the extraction that flat timing reads.
read_spef $::env(TILE_SPEF)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set name gemm_tile_[string tolower $corner]
write_timing_model -library_name $name -cell_name gemm_tile $run_dir/$name.lib

# The tile routes on M1 to M5, so the abstract closes those layers over the
# whole outline and leaves M6 and M7 free for the top.
if {$corner eq [lindex $views(corners) 0]} {
    write_abstract_lef -bloat_occupied_layers $run_dir/gemm_tile.lef
}
