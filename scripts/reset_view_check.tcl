# ----------------------------------------------------------------------------
# reset_view_check.tcl  Reset ports of a core view against own timing
# ----------------------------------------------------------------------------

# Usage: CORE_SETTINGS=FILE CORNER=SS|TT|FF VIEWS=FOLDER PORTS=FILE
#        SCRATCH=FOLDER sta -no_splash -exit scripts/reset_view_check.tcl
# PORTS and the shell in SCRATCH are those that check_core_liberty.tcl
# left for the same folder and corner.
source $::env(CORE_SETTINGS)
source flow/common/platform.tcl
set corner $::env(CORNER)
set model  $::env(VIEWS)/gemm_core/gemm_core_[string tolower $corner].lib
set shell  $::env(SCRATCH)/gemm_core_shell.v
set ports  $::env(PORTS)
foreach file [list $model $shell $ports] {
    if {![file exists $file]} {
        error "reset_view_check: no $file"
    }
}

# ----------------------------------------------------------------------------
# View in the shell, func mode
# ----------------------------------------------------------------------------
foreach lib [platform_libs $corner $design(flavours)] {
    read_liberty $lib
}
foreach lib $design(macro_libs) {
    if {![string match *gemm_tile* [file tail $lib]]} {
        read_liberty $lib
    }
}
read_liberty $model
read_verilog $shell
link_design gemm_core_shell

set ::SIGNOFF_MODE func
read_sdc $design(sdc)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Own slacks
# ----------------------------------------------------------------------------
set file [open $ports]
foreach row [split [string trim [read $file]] "\n"] {
    lassign $row name setup hold
    set own($name) $setup
}
close $file

# ----------------------------------------------------------------------------
# Worst path of each reset port, per capturing clock
# ----------------------------------------------------------------------------
# The view's arrival is that at the core's pin, and its required time holds
# the arc, so only the slack compares with the own timing. A view slack
# 0.05 ps or more above the own one is optimism and fails.
set failed 0
foreach port {rst_n hresetn} {
    if {![info exists own($port)] || $own($port) eq ""} {
        puts "FAIL $port has no own slack in $ports"
        incr failed
        continue
    }
    foreach clock {clk hclk} {
        sta::redirect_string_begin
        report_checks -from [get_ports $port] -to [get_clocks $clock] -path_delay max -digits 1
        set report [sta::redirect_string_end]
        if {![regexp {(-?[0-9.]+)\s+data arrival time} $report -> arrival]
            || ![regexp {(-?[0-9.]+)\s+data required time} $report -> required]
            || ![regexp {(-?[0-9.]+)\s+slack} $report -> slack]} {
            puts "FAIL $port has no check against $clock at $corner"
            incr failed
            continue
        }
        puts [format "reset view %-8s %-3s %-5s arrival %6.1f ps  required %6.1f ps  slack %6.1f ps" \
            $port $corner $clock $arrival $required $slack]
    }
    set worst [get_property [get_ports $port] slack_max]
    if {![string is double -strict $worst] || abs($worst) > 1e20} {
        puts "FAIL $port has no setup slack in the view at $corner"
        incr failed
        continue
    }
    set difference [expr {$worst - $own($port)}]
    puts [format "reset port %-8s %-3s view %6.1f ps, own %6.1f ps, difference %+6.1f ps" \
        $port $corner $worst $own($port) $difference]
    if {$difference >= 0.05} {
        puts "FAIL $port is read [format %.1f $difference] ps optimistic at $corner"
        incr failed
    }
}
if {$failed} {
    error "reset_view_check: $failed failures at $corner"
}
