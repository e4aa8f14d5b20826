# ----------------------------------------------------------------------------
# lock.tcl  Spare flops fixed once the tree has reached them
# ----------------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/spare_map.tcl

# The flops stayed free through the chains and the tree, which cannot
# connect a flop that is fixed or marked dont_touch. From here on they are
# both, like the spare gates.
set count 0
foreach inst [spare_instances] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        incr count
    }
}
puts "lock: $count spare flops fixed"

write_spare_map $run_dir/$stage.spares
save_stage
