# ----------------------------------------------------------------------------
# scan.tcl  Swap of plain flops to ASAP7 scan flops
# ----------------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/scan_rules.tcl
set db    [ord::get_db]
set block [ord::get_db_block]

set enable [[$block findBTerm $scan(enable)] getNet]
lassign $scan(tie_low) tie_name tie_pin
set tie_master [$db findMaster $tie_name]

# ----------------------------------------------------------------------------
# Flops by module
# ----------------------------------------------------------------------------
# Flops of one module instance lie close together after placement, so each
# shares a tie cell for its scan inputs until the chains are stitched.
set groups {}
foreach inst [$block getInsts] {
    if {[scan_twin $inst] ne ""} {
        set name [$inst getName]
        set slash [string last / $name]
        dict lappend groups [string range $name 0 [expr {$slash - 1}]] $name
    }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set swapped 0
set ties 0
foreach module [lsort [dict keys $groups]] {
    set flops [lsort [dict get $groups $module]]
    for {set first 0} {$first < [llength $flops]} {incr first $scan(tie_fanout)} {
        set tie_net [odb::dbNet_create $block scan_tie_low_$ties]
        set tie [odb::dbInst_create $block $tie_master scan_tie_low_$ties]
        [$tie findITerm $tie_pin] connect $tie_net
        incr ties

        foreach name [lrange $flops $first [expr {$first + $scan(tie_fanout) - 1}]] {
            set flop   [$block findInst $name]
            set twin   [scan_twin $flop]
            set clock  [[$flop findITerm CLK] getNet]
            set data   [[$flop findITerm D] getNet]
            set output [[$flop findITerm QN] getNet]
            odb::dbInst_destroy $flop

            set scan_flop [odb::dbInst_create $block $twin $name]
            [$scan_flop findITerm CLK] connect $clock
            [$scan_flop findITerm D]   connect $data
            [$scan_flop findITerm QN]  connect $output
            [$scan_flop findITerm SE]  connect $enable
            [$scan_flop findITerm SI]  connect $tie_net
            incr swapped
        }
    }
}
puts "scan: $swapped flops swapped, $ties tie cells on their scan inputs"

save_stage
