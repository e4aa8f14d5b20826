# ----------------------------------------------------------------------------
# floorplan.tcl  Top die, macro places, keep-out, rows and regions
# ----------------------------------------------------------------------------

source flow/common/setup.tcl
set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master getName] eq "gemm_tile"} {
            lappend tiles [$inst getName]
        } else {
            lappend srams [$inst getName]
        }
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {[llength $tiles] != 8 || [llength $srams] != 10} {
    error "floorplan: found [llength $tiles] tiles and [llength $srams] SRAMs, expected 8 and 10"
}

# Outline of one instance's master, width and height in microns
proc outline {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $platform(site)]] ne "NULL"} {
        break
    }
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

# A level that takes the place of a released one keeps its rows and sites.
if {[info exists floorplan(outline)]} {
    lassign $floorplan(outline) rows sites
} else {
    set core_area [expr {($cell_area + $macro_area) * 100.0 / $floorplan(utilization)}]
    set rows      [expr {round(sqrt($core_area * $floorplan(aspect)) / $row_height)}]
    set sites     [expr {round($core_area / ($rows * $row_height) / $site_width)}]
}
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$sites * $site_width}]

lassign $floorplan(margin) bottom top left right
set die_width   [expr {$left + $core_width + $right}]
set die_height  [expr {$bottom + $core_height + $top}]

initialize_floorplan -site $platform(site) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
source $platform(tracks)

set core_left   $left
set core_bottom $bottom
set core_right  [expr {$left + $core_width}]
set core_top    [expr {$bottom + $core_height}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

lassign $floorplan(halo) halo_x halo_y

# A position in microns, rounded down to a multiple of step
proc snap {value step} {
    expr {$step * floor($value / $step + 1e-6)}
}

# ----------------------------------------------------------------------------
# Tile column
# ----------------------------------------------------------------------------
# The tiles stand on the east edge, u_tile0 at the south and u_tile7 below
# the strip that holds the drain's input register. Each is mirrored about
# the x axis, so its psum_out and wgt_out pins face north and meet the
# psum_in and wgt_in pins of the tile above across the channel.
lassign [outline u_tile0] tile_width tile_height
lassign [outline u_wgt_buf0.u_macro] wgt_width wgt_height
lassign [outline u_acc_a0.u_macro] sram_width sram_height

# The column's x is a multiple of both the site width and the M5 pitch
# (0.432 um), so the tiles' north and south pins stay on the top's tracks.
set tile_x [snap [expr {$core_right - $tile_width}] [expr {8 * $site_width}]]
set tile_pitch [expr {$tile_height + $floorplan(tile_channel)}]
set column_top [expr {$core_top - $floorplan(head)}]
set tile_y [snap [expr {$column_top - 7 * $tile_pitch - $tile_height}] $row_height]

for {set index 0} {$index < 8} {incr index} {
    set y [expr {$tile_y + $index * $tile_pitch}]
    place_macro -macro_name u_tile$index -location [list $tile_x $y] -orientation MX
}
set column_top [expr {$tile_y + 7 * $tile_pitch + $tile_height}]

# ----------------------------------------------------------------------------
# Weight SRAMs at the foot of the column
# ----------------------------------------------------------------------------
# Their pins face each other across the loader's channel, right below
# u_tile0 where the weight chain enters.
set wgt_y [snap [expr {$tile_y - $floorplan(foot) - $wgt_height}] $row_height]
if {$wgt_y < $core_bottom} {
    error "floorplan: the tile column and the weight SRAMs are taller than the core"
}
set wgt_right_x [expr {$tile_x + $wgt_width + $floorplan(loader_width)}]
place_macro -macro_name u_wgt_buf0.u_macro -location [list $tile_x $wgt_y] -orientation MY
place_macro -macro_name u_wgt_buf1.u_macro -location [list $wgt_right_x $wgt_y] -orientation R0

# ----------------------------------------------------------------------------
# Thermal keep-out
# ----------------------------------------------------------------------------
# No cell is placed and nothing routes below M6 in the 30 x 30 um square at
# the die's northwest corner, which the thermal monitor takes.
set keepout_x1 $floorplan(keepout)
set keepout_y0 [expr {$die_height - $floorplan(keepout)}]
create_blockage -region [list 0 $keepout_y0 $keepout_x1 $die_height]
foreach layer $floorplan(keepout_layers) {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
        0 [dbu $keepout_y0] [dbu $keepout_x1] [dbu $die_height]
}

# ----------------------------------------------------------------------------
# Accumulator SRAMs below the keep-out
# ----------------------------------------------------------------------------
# Bank A's column stands on the west edge turned to face east, bank B's faces
# it across the drain's channel, so SRAM k of both banks shares one row of
# the channel.
set acc_top [snap [expr {$keepout_y0 - $floorplan(sram_gap)}] $row_height]
set bank_b_x [expr {$core_left + $sram_width + $floorplan(drain_width)}]
for {set index 0} {$index < 3} {incr index} {
    set y [expr {$acc_top - ($index + 1) * $sram_height - $index * $floorplan(sram_gap)}]
    set y [snap $y $row_height]
    place_macro -macro_name u_acc_a$index.u_macro -location [list $core_left $y] -orientation MY
    place_macro -macro_name u_acc_b$index.u_macro -location [list $bank_b_x $y] -orientation R0
}
set acc_bottom $y
if {$bank_b_x + $sram_width + $halo_x
    > $tile_x - $halo_x - $floorplan(feeder_width)} {
    error "floorplan: the accumulator columns reach the feeder strip"
}

# ----------------------------------------------------------------------------
# Activation SRAMs at mid-height
# ----------------------------------------------------------------------------
# Both face east toward the skew feeder, which runs along the west side of
# the tile column, and stand in the middle of the edge below bank A.
set pair_height [expr {2 * $sram_height + $floorplan(sram_gap)}]
set act_y [snap [expr {($core_bottom + $acc_bottom - $floorplan(sram_gap) - $pair_height) / 2.0}] $row_height]
if {$act_y < $core_bottom} {
    error "floorplan: the activation SRAMs do not fit below the accumulators"
}
set act_upper_y [snap [expr {$act_y + $sram_height + $floorplan(sram_gap)}] $row_height]
place_macro -macro_name u_act_buf0.u_macro -location [list $core_left $act_upper_y] -orientation MY
place_macro -macro_name u_act_buf1.u_macro -location [list $core_left $act_y] -orientation MY

foreach name [concat $tiles $srams] {
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Rows are cut back from the keep-out as from a macro, so that it carries no
# rails and no cells.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMax]] <= $keepout_y0 || [microns [$box xMin]] >= $keepout_x1} {
        continue
    }
    set name   [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set first  [expr {int(ceil(($keepout_x1 + $halo_x - [microns [lindex $origin 0]]) / $site_width))}]
    set count  [expr {[$row getSiteCount] - $first}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [expr {[lindex $origin 0] + $first * [$site getWidth]}] \
        [lindex $origin 1] $orient HORIZONTAL $count [$site getWidth]
}

tapcell -distance $floorplan(tap_distance) \
    -tapcell_master $floorplan(tap_cell) \
    -endcap_master $floorplan(tap_cell) \
    -halo_width_x $halo_x -halo_width_y $halo_y \
    -row_min_width $floorplan(min_row)

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The drain's input register sits at the north end of the tile column, where
# u_tile7's sums leave. Its read register, adders and write path stay in the
# north end of the channel between the accumulator columns, so the add
# cycle is short, and the SRAM read and write data cross the channel in
# cycles of their own. The regions guide global placement only.
proc fence {name box patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isBlock]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "floorplan: region $name holds $count cells"
}

set head_y [expr {$column_top + $halo_y}]
fence drain_input [list $tile_x $head_y $core_right $core_top] $floorplan(drain_input)

# The skew feeder runs as a strip along the west side of the tile column,
# so that each tile's delay line ends beside that tile's west pins.
set feeder_x1 [expr {$tile_x - $halo_x}]
set feeder_x0 [expr {$feeder_x1 - $floorplan(feeder_width)}]
fence skew_feeder [list $feeder_x0 $tile_y $feeder_x1 $column_top] $floorplan(feeder)

set channel_x0 [expr {$core_left + $sram_width + $halo_x}]
set channel_x1 [expr {$bank_b_x - $halo_x}]
set channel_y0 [expr {$acc_top - $floorplan(drain_rows) * ($sram_height + $floorplan(sram_gap)) + $floorplan(sram_gap)}]
fence drain_path [list $channel_x0 $channel_y0 $channel_x1 $acc_top] $floorplan(drain_path)

save_stage
