# ----------------------------------------------------------------------------
# settings.tcl  Tile settings of the 1200 MHz grade
# ----------------------------------------------------------------------------

source flow/gemm_tile/settings.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The constraints take the grade's period and budgets.
set design(grade)      1200
set design(base_level) gemm_tile
set ::env(GRADE)       $design(grade)
set design(flavours)   {RVT LVT SLVT}

# Stages before routing time as sign-off does, on the Liberty tables alone
# with no margin beyond the constraints, and with port delays that stay
# fixed, as the budgets are absolute times. In release 1.0 the margin made
# 72 ps of the top's gap to sign-off (run flow_timing_parts).
set design(pre_route_timing) tables

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Release 1.0's tile outline: 151 rows of 1,507 sites
set floorplan(outline) {151 1507}

# ----------------------------------------------------------------------------
# Path classes of the grade's trial
# ----------------------------------------------------------------------------
set trial(path_classes) {
    {pe_product   {-to g_row*.u_pe.product*/D}}
    {pe_sum       {-from g_row*.u_pe.product*/CLK -to g_row*.u_pe.sum*/D}}
    {decoder      {-to g_pair*.u_decoder.*/D}}
    {west_inputs  {-from port:act_* -to */D}}
    {west_enables {-from port:array_en}}
    {wgt_shift    {-from port:wgt_shift}}
    {north_sum    {-from port:psum_in*}}
    {north_weight {-from port:wgt_in*}}
    {south_sum    {-to port:psum_out*}}
    {south_weight {-to port:wgt_out*}}
    {scan_out     {-to port:scan_out*}}
}
