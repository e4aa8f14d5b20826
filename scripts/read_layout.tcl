# ----------------------------------------------------------------------------
# read_layout.tcl  Views and DEF of one level for the own checks
# ----------------------------------------------------------------------------

# Usage: sourced in openroad with SETTINGS, RUN_DIR and CHECK_DEF set
source $::env(SETTINGS)
source flow/common/platform.tcl

if {![file exists $::env(CHECK_DEF)]} {
    error "no layout $::env(CHECK_DEF)"
}

read_lef $platform(tech_lef)
foreach lef [platform_lefs $design(flavours)] {
    read_lef $lef
}
if {[info exists design(macro_lefs)]} {
    foreach lef $design(macro_lefs) {
        if {[file pathtype $lef] eq "relative" && ![file exists $lef]} {
            set lef [file join $::env(RUN_DIR) $lef]
        }
        read_lef $lef
    }
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# Standard cells are the CORE masters but fill and taps. ASAP7 declares its
# decap cells as CORE SPACER, so they leave with the fill.
proc standard_cell {master} {
    expr {[string match CORE* [$master getType]] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}
}
