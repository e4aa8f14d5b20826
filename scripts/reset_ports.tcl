# ----------------------------------------------------------------------------
# reset_ports.tcl  Reset port paths of the core from netlist and SPEF
# ----------------------------------------------------------------------------

# Usage: CORE_SETTINGS=FILE CORNER=SS|TT|FF VIEWS=FOLDER
#        sta -no_splash -exit scripts/reset_ports.tcl
# Times rst_n and hresetn in func mode on the hand-off netlist, parasitics
# and tile view of the corner, under the constraints' bound on the resets,
# and prints the arrival and required time of each port's worst path.
source $::env(CORE_SETTINGS)
source flow/common/platform.tcl
set corner  $::env(CORNER)
set handoff $::env(VIEWS)

set netlist $handoff/gemm_core/gemm_core.v
set spef    $handoff/gemm_core/gemm_core.spef
set tile    $handoff/gemm_tile/gemm_tile_[string tolower $corner].lib
foreach file [list $netlist $spef $tile] {
    if {![file exists $file]} {
        error "reset_ports: no $file"
    }
}
foreach lib [platform_libs $corner $design(flavours)] {
    read_liberty $lib
}
foreach lib $design(macro_libs) {
    if {![string match *gemm_tile* [file tail $lib]]} {
        read_liberty $lib
    }
}
read_liberty $tile
read_verilog $netlist
link_design gemm_core

set ::SIGNOFF_MODE func
set sta_recovery_removal_checks_enabled 1
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
read_spef $spef
source scripts/parasitics.tcl
require_parasitics reset_ports

# ----------------------------------------------------------------------------
# Worst path of each reset port
# ----------------------------------------------------------------------------
# The arrival counts from the port with no clock latency, as the bound
# does, and the required time is the bound less the endpoint's recovery.
foreach port {rst_n hresetn} {
    sta::redirect_string_begin
    report_checks -from [get_ports $port] -path_delay max -digits 1
    set report [sta::redirect_string_end]
    if {![regexp {Endpoint: (\S+)} $report -> endpoint]
        || ![regexp {(-?[0-9.]+)\s+data arrival time} $report -> arrival]
        || ![regexp {(-?[0-9.]+)\s+data required time} $report -> required]
        || ![regexp {(-?[0-9.]+)\s+slack} $report -> slack]} {
        puts $report
        error "reset_ports: no path from $port at $corner"
    }
    puts [format "reset %-8s %-3s arrival %7.1f ps  required %7.1f ps  slack %7.1f ps  at %s" \
        $port $corner $arrival $required $slack $endpoint]
}
