# ----------------------------------------------------------------------------
# gemm_core.sdc  Core constraints in the func, capture and shift modes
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
    error "gemm_core.sdc: unknown mode $mode"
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
    error "gemm_core.sdc: unknown grade $grade"
}
set func_period [dict get {1062 941 1200 833} $grade]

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

# ----------------------------------------------------------------------------
# Clock hclk
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
    set hclk_period 2000
} else {
    set hclk_period 5000
}
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10%.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------
# The two clocks are asynchronous in every mode, and every crossing ends in a
# two-flop synchronizer. Its delay is bounded to one clk period so that the
# toggle arrives within one sampling edge, and hold between the clocks has
# no meaning.
set crossing_max $func_period
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and hresetn assert asynchronously and release through synchronizers
# of both domains, so their paths are bounded to one clk period of the mode
# and have no hold check. In test mode they reach the flops' reset logic past
# the synchronizers, at the test period.
set resets [get_ports {rst_n hresetn}]
set_max_delay $clk_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------
# test_mode bypasses the reset synchronizers and scan_en selects the scan
# input of every flop and holds the clock gates open, so each mode fixes
# both: func 0 0, capture 1 0, shift 1 1.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
} else {
    set_case_analysis 1 [get_ports test_mode]
}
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
set clk_outside  [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

set data_inputs       [get_ports {act_valid act_data* wgt_valid wgt_data* res_ready}]
set data_outputs      [get_ports {act_ready wgt_ready res_valid res_data* res_last}]
set ahb_inputs        [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs       [get_ports {hrdata* hreadyout hresp irq}]
set clk_test_inputs   [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                  scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set hclk_scan_inputs  [get_ports {scan_in[8]}]
set hclk_scan_outputs [get_ports {scan_out[8]}]

if {$mode eq "func"} {
    set data_max 380
    set ahb_max  1000
} else {
    set data_max [expr {0.4 * $clk_period}]
    set ahb_max  [expr {0.4 * $hclk_period}]
}
set clk_test_max  [expr {0.4 * $clk_period}]
set hclk_test_max [expr {0.4 * $hclk_period}]

# Data ports
set_input_delay  {*}$clk_outside  -max $data_max      $data_inputs
set_input_delay  {*}$clk_outside  -min 0              $data_inputs
set_output_delay {*}$clk_outside  -max $data_max      $data_outputs
set_output_delay {*}$clk_outside  -min 0              $data_outputs

# AHB-Lite and irq
set_input_delay  {*}$hclk_outside -max $ahb_max       $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0              $ahb_inputs
set_output_delay {*}$hclk_outside -max $ahb_max       $ahb_outputs
set_output_delay {*}$hclk_outside -min 0              $ahb_outputs

# Test ports and scan chains 0 to 7
set_input_delay  {*}$clk_outside  -max $clk_test_max  $clk_test_inputs
set_input_delay  {*}$clk_outside  -min 0              $clk_test_inputs
set_output_delay {*}$clk_outside  -max $clk_test_max  $clk_scan_outputs
set_output_delay {*}$clk_outside  -min 0              $clk_scan_outputs

# The resets count from the edge of their own clock, and the bound under
# Resets replaces these delays on every path.
set_input_delay  {*}$clk_outside  0 [get_ports rst_n]
set_input_delay  {*}$hclk_outside 0 [get_ports hresetn]

# Scan chain 8
set_input_delay  {*}$hclk_outside -max $hclk_test_max $hclk_scan_inputs
set_input_delay  {*}$hclk_outside -min 0              $hclk_scan_inputs
set_output_delay {*}$hclk_outside -max $hclk_test_max $hclk_scan_outputs
set_output_delay {*}$hclk_outside -min 0              $hclk_scan_outputs
