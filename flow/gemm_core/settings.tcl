# ----------------------------------------------------------------------------
# settings.tcl  Top flow settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design(top)        gemm_core
set design(sdc)        constraints/gemm_core.sdc
set design(flavours)   {RVT LVT}

# The top routes up to M7 and crosses the tiles and the keep-out on M6 and M7.
set design(signal_layers) M2-M7
set design(clock_layers)  M4-M7

set design(dont_use)   {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}

# Tiles stand mirrored about the x axis, SRAMs turned to face their logic.
set design(macro_orient) {MX MY R0}

# Tile views come from the tile's placed database, written into the run
# folder by the tile-views rule. The SRAM views are the kit's.
set kit $::env(FLOW_HOME)/platforms/asap7
set design(macro_lefs) [list \
    tile_views/gemm_tile.lef \
    $kit/lef/fakeram_256x128.lef \
    $kit/lef/fakeram_256x64.lef]
set design(macro_libs) [list \
    tile_views/gemm_tile_ss.lib \
    $kit/lib/NLDM/fakeram_256x128.lib \
    $kit/lib/NLDM/fakeram_256x64.lib]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth(sources)     {rtl/core/*.v rtl/lib/*.v}
set synth(include)     {rtl}
set synth(effort)      medium

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Utilization counts the cells and the outlines of tiles and SRAMs.
set floorplan(utilization)  53
set floorplan(aspect)       3.0
set floorplan(margin)       {1.08 1.08 1.08 1.08}
set floorplan(tap_cell)     TAPCELL_ASAP7_75t_R
set floorplan(tap_distance) 25

# Thermal keep-out at the northwest corner of the die
set floorplan(keepout)        30
set floorplan(keepout_layers) {M1 M2 M3 M4 M5}

# The halo (x y) around every macro is kept free of rows. Row pieces
# narrower than min_row would get no tap, so they are dropped.
set floorplan(halo)         {2.16 1.08}
set floorplan(min_row)      14

# Gaps: between tiles, between stacked SRAMs, between the two accumulator
# columns (drain channel) and the two weight SRAMs (loader), the strip
# between the weight SRAMs and the foot of the tile column, and the strip
# above the column that holds the drain's input register.
set floorplan(tile_channel) 2.16
set floorplan(sram_gap)     2.16
set floorplan(drain_width)  20.0
set floorplan(loader_width) 20.0
set floorplan(foot)         10.8
set floorplan(head)         10.8

# Instance groups kept in their place by regions. The drain's datapath
# stays in the channel beside the northern drain_rows SRAM pairs.
set floorplan(drain_input)  {u_drain.sum_q*}
set floorplan(drain_path)   {u_drain.*}
set floorplan(drain_rows)   1
set floorplan(feeder)       {u_feeder.*}
set floorplan(feeder_width) 12.0

# ----------------------------------------------------------------------------
# Scan flop swap
# ----------------------------------------------------------------------------
set scan(enable)       scan_en
set scan(tie_low)      {TIELOx1_ASAP7_75t_R L}
set scan(exclude)      {}
set scan(tie_fanout)   64

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pins(west_layer)   M4
set pins(south_layer)  M5

# West edge, each list from north to south. The result ports run beside the
# accumulator columns, and the edge below them is shared by the activation
# ports (clk in their middle) and the weight ports.
set pins(result)       {res_valid res_ready res_last res_data[127:0]}
set pins(activation)   {act_valid act_ready act_data[127:64] clk rst_n act_data[63:0]}
set pins(weight)       {wgt_valid wgt_ready wgt_data[63:0]}

# South edge from west to east, the scan ports nearest the tile column
set pins(south)        {
    hclk hresetn hsel hready htrans[1:0] haddr[7:0] hwrite hsize[2:0]
    hwdata[31:0] hrdata[31:0] hreadyout hresp irq
    test_mode scan_en scan_in[8:0] scan_out[8:0]
}

# Edge and layer of every signal port, the first pattern that fits counts.
# No port is held to the middle of its edge.
set pins(sides) [list \
    [list res_*    west  $pins(west_layer)] \
    [list act_*    west  $pins(west_layer)] \
    [list wgt_*    west  $pins(west_layer)] \
    [list clk      west  $pins(west_layer)] \
    [list rst_n    west  $pins(west_layer)] \
    [list *        south $pins(south_layer)]]
set pins(middle)       {}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set grid(rail_layers)  {M1 M2}
set grid(rail_width)   0.018

# Straps as {layer width spacing pitch offset}. The top straps run over the
# whole core, and the last of them carry the supply pins.
set grid(cell_straps)  {M5 0.12 0.072 5.4 0.3}
set grid(top_straps)   {
    {M6 0.288 0.096 5.4  0.513}
    {M7 0.544 0.128 10.8 1.0}
}
set grid(strap_layer)  M7

# pdngen's own via arrays between M6 and M7 stand closer than the V6
# spacing rule allows.
set grid(top_cut_pitch) 0.078

# Macro grids: M5 straps over each SRAM, and the halo that they keep clear
set grid(sram_straps)  {M5 0.12 0.072 2.16 0.54}
set grid(macro_halo)   {0.54 0.54 0.54 0.54}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set global(density)    0.60
set global(seed)       1
set detail(max_displacement) 20

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 0 to 7 take the compute flops and the four chains of one tile each,
# chain 8 the fabric flops. The tile's chain table gives each tile chain's
# length and inversion.
set chains(flop_pattern)         SDF*
set chains(input)                scan_in
set chains(output)               scan_out
set chains(compute_clock)        clk
set chains(fabric_clock)         hclk
set chains(tile_master)          gemm_tile
set chains(tile_chains)          4
set chains(tile_table)           build/gemm_tile/4_1_chains.chains
set chains(first_stage)          {*.stage1_q*}
set chains(strip)                4.0
set chains(port_buffer)          BUFx2_ASAP7_75t_R
set chains(unbuffered_inputs)    {scan_en test_mode rst_n hresetn}
set chains(enable_buffer)        BUFx6f_ASAP7_75t_R
set chains(enable_fanout)        32

# ----------------------------------------------------------------------------
# Corners of the stages after placement
# ----------------------------------------------------------------------------
set corners(timing)    {SS FF}
set corners(macro_libs,SS) [list \
    tile_views/gemm_tile_ss.lib \
    $kit/lib/NLDM/fakeram_256x128.lib \
    $kit/lib/NLDM/fakeram_256x64.lib]
set corners(macro_libs,FF) [list \
    tile_views/gemm_tile_ff.lib \
    $kit/lib/NLDM/fakeram_256x128.lib \
    $kit/lib/NLDM/fakeram_256x64.lib]

# ----------------------------------------------------------------------------
# Clock trees and timing repair
# ----------------------------------------------------------------------------
set tree(clock_port)     clk
set tree(clock_pin)      clk
set tree(wire_layer)     M5
set tree(root_buffer)    BUFx12f_ASAP7_75t_R
set tree(buffers)        {BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set tree(max_skew)       30
set tree(cluster_size)   24

# Tile spine: equal buffers tree(spine_offset) um west of the tile column,
# fed by repeaters at most tree(feed_step) um apart. The tile pins lead the
# registers' mean arrival by tree(lead) ps at SS, within the tolerance,
# for the tiles' own tree behind the pin.
set tree(tile_master)    gemm_tile
set tree(tiles)          {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set tree(spine_buffer)   BUFx12f_ASAP7_75t_R
set tree(spine_offset)   3.5
set tree(feed_step)      100.0
set tree(lead)           190
set tree(lead_corner)    SS
set tree(lead_tolerance) 12
set tree(delay_buffer)   BUFx2_ASAP7_75t_R
set tree(lead_buffers)   24

set tree(shift_mode)     shift
set tree(setup_margin)   15
set tree(hold_margin)    5

# Every SRAM input needs about 50 ps of hold, so hold repair may add more
# buffers than its usual share of the cells (percent).
set tree(hold_buffers)   60

# SRAM clock buffers, and the nets above the nearest leaf that they hang on
set tree(sram_buffer)    BUFx12f_ASAP7_75t_R
set tree(sram_levels)    1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set groute(iterations) 50

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fill(cells)        {FILLER FILLERxp5}
set tree(hold_cells)     {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# ----------------------------------------------------------------------------
# ECO on the routed layout
# ----------------------------------------------------------------------------
# The routed top is held to the margins of the repair on global routes,
# with the same hold cells and buffer share.
set eco(setup_margin)  $tree(setup_margin)
set eco(hold_margin)   $tree(hold_margin)
set eco(hold_cells)    $tree(hold_cells)
set eco(hold_buffers)  $tree(hold_buffers)
