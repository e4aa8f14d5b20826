# ----------------------------------------------------------------------------
# checks.mk  Own checks of the targets that sign-off does not judge
# ----------------------------------------------------------------------------

# The checks read what the flow and the sign-off runs left in the build and
# never start them. A missing input fails its check.
CHECKS       := $(BUILD)/checks
OPENROAD_RUN  = openroad -threads $(THREADS) -no_init -no_splash -exit
STA_RUN       = sta -threads $(THREADS) -no_splash -exit

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The levels are those that gemm_tile_level and gemm_core_level name, so a
# grade's run of these checks reads its own layouts.
CHECK_TILE_SETTINGS ?= flow/$(gemm_tile_level)/settings.tcl
CHECK_TILE_DEF      ?= $(BUILD)/$(gemm_tile_level)/6_final.def
CHECK_TILE_NETLIST  ?= $(BUILD)/$(gemm_tile_level)/6_final.v
CHECK_TILE_VIEWS    ?= $(BUILD)/$(gemm_core_level)/tile_views
CHECK_TILE_RUN_DIR  ?= $(BUILD)/$(gemm_tile_level)
CHECK_TILE_REPORT   ?= $(BUILD)/signoff/$(gemm_tile_level)_full/report.json
CHECK_CORE_SETTINGS ?= flow/$(gemm_core_level)/settings.tcl
CHECK_CORE_DEF      ?= $(BUILD)/$(gemm_core_level)/6_final.def
CHECK_TILE_FLOORPLAN ?= $(BUILD)/$(gemm_tile_level)/2_4_grid.def
CHECK_CORE_FLOORPLAN ?= $(BUILD)/$(gemm_core_level)/2_4_grid.def
CHECK_CORE_NETLIST  ?= $(BUILD)/$(gemm_core_level)/6_final.v
CHECK_CORE_RUN_DIR  ?= $(BUILD)/$(gemm_core_level)
CHECK_CORE_REPORT   ?= $(BUILD)/signoff/$(gemm_core_level)_full/report.json

CHECK_TILE_SPEF     := $(CHECKS)/gemm_tile.spef
CHECK_CORE_SPEF     := $(CHECKS)/gemm_core.spef

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
UTILIZATION_TILE  = 58
UTILIZATION_CORE  = 53
UTILIZATION_TOL   = 1
CHANNEL_MAX_UM    = 10
KEEPOUT_UM        = 30
KEEPOUT_LAYERS    = M1 M2 M3 M4 M5
LATENCY_MIN_PS    = 150
LATENCY_MAX_PS    = 230
INSERTION_MAX_PS  = 595
SKEW_MAX_PS       = 100
ADJACENT_MAX_PS   = 15
SLVT_MAX_PCT      = 32
IR_TILE_PCT       = 1.0
IR_CORE_PCT       = 2.0
IR_TOTAL_PCT      = 3.0
CELLS_PLANNED     = 140000
CELLS_TOLERANCE   = 10
MODEL_ERROR_PS    = 10

CHECK_CORNERS     = SS TT FF

# The latency window is the specification's at the slow corner, where the
# period is set; the fast tree is about 1.6 times as quick.
LATENCY_CORNERS   = SS
CHECK_MODES       = func capture shift

.PHONY: own-checks check-spares check-spares-bad check-recovery check-recovery-bad check-utilization check-channels check-keepout check-latency \
        check-clock check-slvt check-ir check-cells flat-timing model-compare tile-spef core-spef

# check LOG ENVIRONMENT COMMAND FIGURES: runs COMMAND with the environment,
# keeps its log as CHECKS/LOG.log, prints the lines that begin with FIGURES
# and the failures, and sets status to 1 when it failed.
check = env $(2) $(3) > $(CHECKS)/$(1).log 2>&1 || status=1; \
        grep -E '^($(4)|FAIL|Error)' $(CHECKS)/$(1).log || status=1

# Level settings of the layout checks
tile_layout = SETTINGS=$(CHECK_TILE_SETTINGS) RUN_DIR=$(CHECK_TILE_RUN_DIR) CHECK_DEF=$(CHECK_TILE_DEF)
core_layout = SETTINGS=$(CHECK_CORE_SETTINGS) RUN_DIR=$(CHECK_CORE_RUN_DIR) CHECK_DEF=$(CHECK_CORE_DEF)

# Utilization is a floorplan target: the outlines are sized from it
tile_floorplan = SETTINGS=$(CHECK_TILE_SETTINGS) RUN_DIR=$(CHECK_TILE_RUN_DIR) CHECK_DEF=$(CHECK_TILE_FLOORPLAN)
core_floorplan = SETTINGS=$(CHECK_CORE_SETTINGS) RUN_DIR=$(CHECK_CORE_RUN_DIR) CHECK_DEF=$(CHECK_CORE_FLOORPLAN)

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------
check-utilization:
	@mkdir -p $(CHECKS)
	@echo "== utilization"
	@status=0; \
	$(call check,utilization.tile,$(tile_floorplan) LIMIT=$(UTILIZATION_TILE) TOLERANCE=$(UTILIZATION_TOL),$(OPENROAD_RUN) scripts/check_utilization.tcl,utilization); \
	$(call check,utilization.core,$(core_floorplan) LIMIT=$(UTILIZATION_CORE) TOLERANCE=$(UTILIZATION_TOL),$(OPENROAD_RUN) scripts/check_utilization.tcl,utilization); \
	exit $$status

check-channels:
	@mkdir -p $(CHECKS)
	@echo "== channels between tiles"
	@status=0; \
	$(call check,channels,$(core_layout) LIMIT=$(CHANNEL_MAX_UM),$(OPENROAD_RUN) scripts/check_channels.tcl,widest); \
	exit $$status

check-keepout:
	@mkdir -p $(CHECKS)
	@echo "== thermal keep-out"
	@status=0; \
	$(call check,keepout,$(core_layout) KEEPOUT=$(KEEPOUT_UM) KEEPOUT_LAYERS="$(KEEPOUT_LAYERS)",$(OPENROAD_RUN) scripts/check_keepout.tcl,keep-out); \
	exit $$status

check-slvt:
	@mkdir -p $(CHECKS)
	@echo "== SLVT share"
	@status=0; \
	$(call check,slvt.tile,$(tile_layout) LIMIT=$(SLVT_MAX_PCT),$(OPENROAD_RUN) scripts/check_slvt.tcl,SLVT); \
	$(call check,slvt.core,$(core_layout) LIMIT=$(SLVT_MAX_PCT),$(OPENROAD_RUN) scripts/check_slvt.tcl,SLVT); \
	exit $$status

# The planned total is an estimate, so the count passes within a tolerance.
check-cells:
	@mkdir -p $(CHECKS)
	@echo "== cells of all levels"
	@status=0; \
	$(call check,cells,TILE_DEF=$(CHECK_TILE_DEF) CORE_DEF=$(CHECK_CORE_DEF) RUN_DIR=$(CHECK_CORE_RUN_DIR) \
	    PLANNED=$(CELLS_PLANNED) TOLERANCE=$(CELLS_TOLERANCE),$(OPENROAD_RUN) scripts/check_cells.tcl,cells); \
	exit $$status

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------
# Levels with spares hold them to their map, ties, chains, places and reach:
# the tape-out build's and those of the power-recovery line (releases 1.5
# and 1.6).
SPARE_SHARE_PCT   = 1.0
SPARE_LEVELS      = $(filter %_spare %_low_power %_low_power_mend,$(gemm_tile_level) $(gemm_core_level))

# A metal-only change's list of connections, which the core's spares must
# show (none for a layout as built)
CHECK_CORE_CHANGES ?=

check-spares:
	@mkdir -p $(CHECKS)
	@echo "== spare clusters"
	@status=0; \
	$(call check,spares.tile,$(tile_layout) INSERTED=$(CHECK_TILE_RUN_DIR)/3_1_spares.spares \
	    LOCKED=$(CHECK_TILE_RUN_DIR)/4_3_lock.spares SHARE=$(SPARE_SHARE_PCT),$(OPENROAD_RUN) scripts/check_spares.tcl,spares); \
	$(call check,spares.core,$(core_layout) INSERTED=$(CHECK_CORE_RUN_DIR)/3_1_spares.spares \
	    LOCKED=$(CHECK_CORE_RUN_DIR)/4_3_lock.spares SHARE=$(SPARE_SHARE_PCT) CHANGES=$(CHECK_CORE_CHANGES),$(OPENROAD_RUN) scripts/check_spares.tcl,spares); \
	exit $$status

# Every cell that recovery swapped keeps the spare reserve on sign-off's
# extraction at SS.
check-recovery:
	@mkdir -p $(CHECKS)
	@echo "== leakage recovery against the spare reserve"
	@status=0; \
	$(call check,recovery.tile,SETTINGS=$(CHECK_TILE_SETTINGS) RUN_DIR=$(CHECK_TILE_RUN_DIR) NETLIST=$(CHECK_TILE_NETLIST) \
	    SPEF=$(dir $(CHECK_TILE_REPORT))parasitics/SS.spef SWAPS=$(CHECK_TILE_RUN_DIR)/6_2_recover.swaps,$(STA_RUN) scripts/check_recovery.tcl,recovery); \
	$(call check,recovery.core,SETTINGS=$(CHECK_CORE_SETTINGS) RUN_DIR=$(CHECK_CORE_RUN_DIR) NETLIST=$(CHECK_CORE_NETLIST) \
	    SPEF=$(dir $(CHECK_CORE_REPORT))parasitics/SS.spef SWAPS=$(CHECK_CORE_RUN_DIR)/6_2_recover.swaps,$(STA_RUN) scripts/check_recovery.tcl,recovery); \
	exit $$status

# The recovery check on the tile's swap list with the start flop of the
# worst path added must fail.
check-recovery-bad:
	@mkdir -p $(CHECKS)/bad
	@echo "== recovery check on a spoiled swap list"
	@python3 scripts/spoil_swaps.py $(CHECK_TILE_RUN_DIR)/6_2_recover.swaps \
	    $(dir $(CHECK_TILE_REPORT))timing/func/SS/sta.tsv $(CHECK_TILE_DEF) $(CHECKS)/bad/recover.swaps
	@env SETTINGS=$(CHECK_TILE_SETTINGS) RUN_DIR=$(CHECK_TILE_RUN_DIR) NETLIST=$(CHECK_TILE_NETLIST) \
	    SPEF=$(dir $(CHECK_TILE_REPORT))parasitics/SS.spef SWAPS=$(CHECKS)/bad/recover.swaps \
	    $(STA_RUN) scripts/check_recovery.tcl > $(CHECKS)/bad/recovery_tile.log 2>&1; \
	status=$$?; grep -E '^(FAIL|recovery)' $(CHECKS)/bad/recovery_tile.log; \
	if [ $$status -eq 0 ]; then echo "FAIL the recovery check passed a spoiled swap list"; exit 1; fi; \
	echo "the recovery check failed the spoiled swap list, as it must"

# The spare check on a copy of the routed tile with one spare moved by a
# site and one spare input taken off its tie must fail.
check-spares-bad:
	@mkdir -p $(CHECKS)/bad
	@echo "== spare check on a spoiled tile"
	@python3 scripts/spoil_spares.py $(CHECK_TILE_DEF) $(CHECKS)/bad/spares_tile.def
	@env $(tile_layout) CHECK_DEF=$(CHECKS)/bad/spares_tile.def INSERTED=$(CHECK_TILE_RUN_DIR)/3_1_spares.spares \
	    LOCKED=$(CHECK_TILE_RUN_DIR)/4_3_lock.spares SHARE=$(SPARE_SHARE_PCT) \
	    $(OPENROAD_RUN) scripts/check_spares.tcl > $(CHECKS)/bad/spares_tile.log 2>&1; \
	status=$$?; grep -E '^(FAIL|spares)' $(CHECKS)/bad/spares_tile.log; \
	if [ $$status -eq 0 ]; then echo "FAIL the spare check passed a spoiled layout"; exit 1; fi; \
	echo "the spare check failed the spoiled layout, as it must"

# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------
check-ir:
	@mkdir -p $(CHECKS)
	@echo "== IR drop"
	@status=0; \
	$(call check,ir,TILE_REPORT=$(CHECK_TILE_REPORT) TILE_DEF=$(CHECK_TILE_DEF) TILE_LIMIT=$(IR_TILE_PCT) \
	    CORE_REPORT=$(CHECK_CORE_REPORT) CORE_DEF=$(CHECK_CORE_DEF) CORE_LIMIT=$(IR_CORE_PCT) TOTAL=$(IR_TOTAL_PCT),tclsh scripts/check_ir.tcl,IR); \
	exit $$status

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A level's wires are extracted again only when its layout changed, which
# the layout's hash beside the SPEF tells.
# spef_rule LEVEL DEF SPEF SETTINGS
define spef_rule
$(1)-spef:
	@mkdir -p $(CHECKS)
	@status=0; \
	if [ ! -f $(2) ]; then \
	    echo "FAIL no $(2)"; status=1; \
	else \
	    hash=$$$$(sha256sum $(2) | cut -d ' ' -f 1); \
	    if [ ! -s $(3) ] || [ "$$$$hash" != "$$$$(cat $(3).source 2>/dev/null)" ]; then \
	        rm -f $(3) $(3).source; \
	        $$(call check,spef.$(1),$(4) SPEF=$(3),$$(OPENROAD_RUN) scripts/write_spef.tcl,write_spef); \
	        [ $$$$status = 0 ] && echo $$$$hash > $(3).source; \
	    fi; \
	fi; \
	exit $$$$status
endef
$(eval $(call spef_rule,tile,$(CHECK_TILE_DEF),$(CHECK_TILE_SPEF),$(tile_layout)))
$(eval $(call spef_rule,core,$(CHECK_CORE_DEF),$(CHECK_CORE_SPEF),$(core_layout)))

flat_inputs = TILE_SETTINGS=$(CHECK_TILE_SETTINGS) CORE_SETTINGS=$(CHECK_CORE_SETTINGS) CORE_NETLIST=$(CHECK_CORE_NETLIST) CORE_SPEF=$(CHECK_CORE_SPEF) TILE_NETLIST=$(CHECK_TILE_NETLIST) TILE_SPEF=$(CHECK_TILE_SPEF)

# Dates and sizes of what a flat run read, kept beside its port slacks
flat_stamp  = ls -l --time-style=+%s.%N $(CHECK_CORE_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_CORE_SPEF) \
              $(CHECK_TILE_SPEF) constraints/gemm_core.sdc $(CHECK_TILE_SETTINGS) $(CHECK_CORE_SETTINGS) \
              scripts/flat_design.tcl scripts/flat_timing.tcl \
              scripts/tile_ports.tcl 2>&1

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
check-latency: tile-spef
	@echo "== tile clock latency"
	@status=0; \
	for corner in $(LATENCY_CORNERS); do \
	    $(call check,latency.$$corner,SETTINGS=$(CHECK_TILE_SETTINGS) NETLIST=$(CHECK_TILE_NETLIST) SPEF=$(CHECK_TILE_SPEF) \
	        CORNER=$$corner LOW=$(LATENCY_MIN_PS) HIGH=$(LATENCY_MAX_PS) SCRATCH=$(CHECKS),$(STA_RUN) scripts/check_tile_latency.tcl,clock latency); \
	done; \
	exit $$status

check-clock: tile-spef core-spef
	@echo "== core clock, flat"
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	    $(call check,clock.$$corner,$(flat_inputs) CORNER=$$corner SCRATCH=$(CHECKS) INSERTION=$(INSERTION_MAX_PS) \
	        SKEW=$(SKEW_MAX_PS) ADJACENT=$(ADJACENT_MAX_PS),$(STA_RUN) scripts/check_core_clock.tcl,insertion|skew|adjacent); \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Flat timing and the tile views
# ----------------------------------------------------------------------------
flat-timing: tile-spef core-spef
	@echo "== flat timing"
	@status=0; \
	for mode in $(CHECK_MODES); do \
	    for corner in $(CHECK_CORNERS); do \
	        ports=$(CHECKS)/flat.$$mode.$$corner.ports; \
	        rm -f $$ports $$ports.inputs; \
	        $(call check,flat.$$mode.$$corner,$(flat_inputs) MODE=$$mode CORNER=$$corner \
	            PORTS=$$ports,$(STA_RUN) scripts/flat_timing.tcl,flat|through); \
	        [ -s $$ports ] && $(flat_stamp) > $$ports.inputs; \
	    done; \
	done; \
	exit $$status

# The views are held to the flat slacks at each port, in every mode and at
# every corner at which the top is signed off. Those of a flat run on the
# same inputs are reused, failed on slack or not.
model-compare: tile-spef core-spef
	@echo "== tile views against flat timing"
	@status=0; \
	for mode in $(CHECK_MODES); do \
	    for corner in $(CHECK_CORNERS); do \
	        ports=$(CHECKS)/flat.$$mode.$$corner.ports; \
	        view=$(CHECK_TILE_VIEWS)/gemm_tile_$$(echo $$corner | tr A-Z a-z).lib; \
	        if [ ! -s $$ports ] || [ "$$($(flat_stamp))" != "$$(cat $$ports.inputs 2>/dev/null)" ]; then \
	            rm -f $$ports $$ports.inputs; \
	            env $(flat_inputs) MODE=$$mode CORNER=$$corner PORTS=$$ports $(STA_RUN) scripts/flat_timing.tcl \
	                > $(CHECKS)/flat.$$mode.$$corner.log 2>&1; \
	            [ -s $$ports ] && $(flat_stamp) > $$ports.inputs; \
	        fi; \
	        $(call check,model.$$mode.$$corner,CORE_SETTINGS=$(CHECK_CORE_SETTINGS) MODE=$$mode CORNER=$$corner CORE_NETLIST=$(CHECK_CORE_NETLIST) \
	            CORE_SPEF=$(CHECK_CORE_SPEF) TILE_LIB=$$view FLAT_PORTS=$$ports \
	            LIMIT=$(MODEL_ERROR_PS),$(STA_RUN) scripts/model_compare.tcl,tile views in|setup|hold); \
	    done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# All own checks
# ----------------------------------------------------------------------------
# Every check runs, and the first failure ends the target only at the end.
own-checks:
	@status=0; \
	for target in check-utilization check-channels check-keepout check-slvt check-cells check-ir \
	              check-latency check-clock flat-timing model-compare $(if $(SPARE_LEVELS),check-spares check-recovery); do \
	    $(MAKE) --no-print-directory $$target || { status=1; echo "FAIL $$target"; }; \
	done; \
	exit $$status
