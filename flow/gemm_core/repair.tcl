# ----------------------------------------------------------------------------
# repair.tcl  Slew, load and setup repair of the placed top
# ----------------------------------------------------------------------------

source flow/common/setup.tcl
set block [ord::get_db_block]

# The regions have guided global placement. They are removed before repair,
# since repair buffers join no group, and legalization would push those
# that land in a region out of it, far from their nets.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
repair_design
repair_timing -setup
hook repair

save_stage
