# ----------------------------------------------------------------------------
# settings.tcl  Core settings of the 1200 MHz grade
# ----------------------------------------------------------------------------

source flow/gemm_core/settings.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The constraints take the grade's period and budgets.
set design(grade)      1200
set design(base_level) gemm_core
set ::env(GRADE)       $design(grade)
set design(flavours)   {RVT LVT SLVT}

# Stages before routing time as sign-off does, on the Liberty tables alone
# with no margin beyond the constraints, and with port delays that stay
# fixed, as the budgets are absolute times. In release 1.0 the margin made
# 72 ps of the top's gap to sign-off (run flow_timing_parts).
set design(pre_route_timing) tables

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Release 1.1's RTL, the patched copy that its rules make
set synth(sources)     {build/gemm_core_progress/src/rtl/core/*.v build/gemm_core_progress/src/rtl/lib/*.v}
set synth(include)     {build/gemm_core_progress/src/rtl}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Release 1.0's core outline, which release 1.1 keeps: 1,843 rows of 3,073
# sites
set floorplan(outline) {1843 3073}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chains(tile_table) build/gemm_tile_1200/4_1_chains.chains

# The ports' nets are held once buffered: a setup repair on global routes
# hung u_result's load enable on res_ready ahead of its buffer (run
# grade_signoff, port_buffers).
set chains(hold_port_nets) 1

# ----------------------------------------------------------------------------
# ECO on the routed layout
# ----------------------------------------------------------------------------
# test_mode is constant in func mode, yet sign-off holds its nets to the slew
# limit: an inverter of it drove 155 um at 0.49 ns (run grade_signoff).
set eco(free_inputs) {test_mode 0}

# ----------------------------------------------------------------------------
# Path classes of the grade's trial
# ----------------------------------------------------------------------------
set trial(path_classes) {
    {res_ready      {-from port:res_ready}}
    {data_inputs    {-from port:act_* -to */D}}
    {weight_inputs  {-from port:wgt_*}}
    {data_outputs   {-to port:res_*}}
    {sram_inputs    {-to u_*.u_macro/*}}
    {sram_outputs   {-from u_*.u_macro/*}}
    {drain          {-from u_drain.*/CLK -to u_drain.*/D}}
    {tile_inputs    {-to u_tile*/*}}
    {tile_outputs   {-from u_tile*/*}}
    {feeder         {-to u_feeder.*/D}}
    {loader         {-to u_weight_loader.*/D}}
    {crossing_fab   {-from u_control.u_pass_crossing.pass_gray_q*/CLK}}
    {crossing_job   {-from u_control.u_job_crossing.*/CLK}}
    {resets         {-from port:rst_n}}
    {fabric_resets  {-from port:hresetn}}
    {ahb            {-from port:h*}}
}
