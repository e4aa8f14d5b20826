# ----------------------------------------------------------------------------
# gemm_tile.sdc  Tile constraints in the func, capture and shift modes
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func capture shift}} {
    error "gemm_tile.sdc: unknown mode $mode"
}

# Grade: 941 ps for releases 1.0 and 1.1, 833 ps for the 1200 MHz grade
if {[info exists ::GRADE]} {
    set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
} else {
    set grade 1062
}
if {$grade ni {1062 1200}} {
    error "gemm_tile.sdc: unknown grade $grade"
}
set func_period [dict get {1062 941 1200 833} $grade]

# Abutment hold: pad for releases 1.0 to 1.4, credit for the power-recovery
# build, whose tile below holds its own output path
if {[info exists ::ABUTMENT_HOLD]} {
    set abutment_hold $::ABUTMENT_HOLD
} elseif {[info exists ::env(ABUTMENT_HOLD)]} {
    set abutment_hold $::env(ABUTMENT_HOLD)
} else {
    set abutment_hold pad
}
if {$abutment_hold ni {pad credit}} {
    error "gemm_tile.sdc: unknown abutment hold $abutment_hold"
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
    set clk_period $func_period
} else {
    set clk_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------
# scan_en selects the scan input of every flop and holds the clock gates
# open, so each mode fixes it: low in func and capture, high in shift.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set west_inputs  [get_ports {act_code* act_first* array_en wgt_shift}]
set north_inputs [get_ports {psum_in* wgt_in*}]
set south_output [get_ports {psum_out* wgt_out*}]
set scan_enable  [get_ports scan_en]
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports {scan_out*}]

# Budgets as derived in Port Budgets, section 2, and for the 1200 MHz grade
# in the specification, section 11
if {$mode eq "func"} {
    set west_max  380
    set abut_max  [dict get {1062 476 1200 422} $grade]
    set scan_max  [expr {0.4 * $clk_period}]
} else {
    set west_max  [expr {0.4 * $clk_period}]
    set abut_max  [expr {0.4 * $clk_period}]
    set scan_max  [expr {0.4 * $clk_period}]
}

# The tile above can launch 15 ps early, with 5% on both clock trees, so
# 38 ps come off the 22 ps fastest clock to output of its scan flops.
set north_min -16
set south_min 0
set scan_min  -16

# With the credit, every tile holds psum_out and wgt_out at least 36 ps
# after the mean clock arrival, and the tile below takes those 36 ps in
# place of the scan flops' 22 ps (Port Budgets, section 4).
if {$abutment_hold eq "credit"} {
    set north_min -2
    set south_min -36
}

# West, from the top's feeder and control flops
set_input_delay  {*}$outside -max $west_max  $west_inputs
set_input_delay  {*}$outside -min 0          $west_inputs

# North, from the row-3 sums and weight stage 1 of the tile above
set_input_delay  {*}$outside -max $abut_max  $north_inputs
set_input_delay  {*}$outside -min $north_min $north_inputs

# South, into the north register and weight stage 0 of the tile below
set_output_delay {*}$outside -max $abut_max  $south_output
set_output_delay {*}$outside -min $south_min $south_output

# Scan, chained tile to tile as at the abutment
set_input_delay  {*}$outside -max $scan_max  $scan_enable
set_input_delay  {*}$outside -min 0          $scan_enable
set_input_delay  {*}$outside -max $scan_max  $scan_inputs
set_input_delay  {*}$outside -min $scan_min  $scan_inputs
set_output_delay {*}$outside -max $scan_max  $scan_outputs
set_output_delay {*}$outside -min 0          $scan_outputs
