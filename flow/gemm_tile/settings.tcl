# ----------------------------------------------------------------------------
# settings.tcl  Tile flow settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design(top)        gemm_tile
set design(sdc)        constraints/gemm_tile.sdc
set design(flavours)   {RVT LVT}

# The tile holds no macro, so no orientation is allowed.
set design(macro_orient)  {}

# Signals route on M1 to M5, the pin layers included.
set design(signal_layers) M2-M5
set design(clock_layers)  M4-M5

# Weak and fractional drives crowd the pins, scan flops come only from the
# swap, and flops with a Q output or latches have no scan twin.
set design(dont_use)   {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth(sources)     {rtl/tile/*.v rtl/lib/clock_gate.v}
set synth(include)     {rtl}
set synth(effort)      medium

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set floorplan(utilization)  58
set floorplan(aspect)       0.5
set floorplan(margin)       {1.08 1.08 1.08 1.08}
set floorplan(tap_cell)     TAPCELL_ASAP7_75t_R
set floorplan(tap_distance) 25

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
set pins(edge_layer)   M5
set pins(west_layer)   M4
set pins(pitch)        2

# Column buses: north port, south port and bits a column
set pins(columns)      {
    {psum_in psum_out 24}
    {wgt_in  wgt_out  8}
}

# West pins from north to south, clk taking the middle
set pins(west_order)   {
    act_code[7:0] act_first[0] array_en wgt_shift
    clk
    scan_en scan_in[3:0] scan_out[3:0] act_first[1] act_code[15:8]
}

# Edge and layer of every signal port, the first pattern that fits counts,
# and the ports at mid-height of their edge
set pins(sides) [list \
    [list psum_in*  north $pins(edge_layer)] \
    [list wgt_in*   north $pins(edge_layer)] \
    [list psum_out* south $pins(edge_layer)] \
    [list wgt_out*  south $pins(edge_layer)] \
    [list *         west  $pins(west_layer)]]
set pins(middle)       {clk}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set grid(rail_layers)   {M1 M2}
set grid(rail_width)    0.018
set grid(strap_layer)   M5
set grid(strap_width)   0.12
set grid(strap_spacing) 0.072

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set global(density)     0.70
set global(seed)        1
set timing(density)     0.70
set detail(max_displacement) 10

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chains(flop_pattern) SDF*
set chains(input)        scan_in
set chains(output)       scan_out
set chains(strip)        2.0
set chains(port_buffer)  BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Corners of the stages after placement
# ----------------------------------------------------------------------------
set corners(timing)    {SS FF}

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------
set tree(wire_layer)   M5
set tree(root_buffer)  BUFx12f_ASAP7_75t_L
set tree(buffers)      {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree(max_skew)     20
set tree(cluster_size) 24
set tree(shift_mode)   shift
set tree(setup_margin) 0
set tree(hold_margin)  5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set groute(iterations) 50

# ----------------------------------------------------------------------------
# ECO on the routed layout
# ----------------------------------------------------------------------------
# The routed tile is held to the margins of the repair after the tree.
set eco(setup_margin)  $tree(setup_margin)
set eco(hold_margin)   $tree(hold_margin)
set eco(hold_cells)    {}
set eco(hold_buffers)  20

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fill(cells)        {FILLER FILLERxp5}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The first corner also writes the abstract.
set views(corners)     {SS TT FF}
