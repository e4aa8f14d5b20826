# ----------------------------------------------------------------------------
# Makefile  Garret-GEMM build from RTL to placed layouts
# ----------------------------------------------------------------------------

include tools/tools.mk
-include tools/sim.mk
-include tools/progress.mk
-include tools/metal.mk
-include tools/power.mk
-include tools/low_power.mk
-include tools/mend.mk
-include tools/metal_mend.mk

SHELL   := /bin/bash

# Cores of a sign-off run, fixed like THREADS
SIGNOFF_CORES ?= 4
BUILD   := build
.DEFAULT_GOAL := place
KEY      = tclsh flow/common/stage_key.tcl

# Settings of the tile and core levels that the checks and views read, those
# of a grade where its targets run
export TILE_SETTINGS = flow/$(gemm_tile_level)/settings.tcl
export CORE_SETTINGS = flow/$(gemm_core_level)/settings.tcl

# Parameter overrides of synthesis (PARAMS="COLS=10") build in a folder of
# their own, so the default build stays as it is.
PARAMS  ?=
space   := $(subst ,, )
tag      = $(if $(strip $(PARAMS)),-$(subst $(space),-,$(subst =,,$(strip $(PARAMS)))))

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Each level adds itself in flow/LEVEL/level.mk with its stages, settings
# and scripts, and may name further rules there.
LEVELS  :=
include $(sort $(wildcard flow/*/level.mk))

# A level with BASE_LEVEL set is a grade of that level: it takes the base's
# stages, targets and checked stages unless its level.mk gives its own.
$(foreach level,$(LEVELS),$(if $(BASE_$(level)),$(foreach var,STAGES TARGETS FLOORPLAN CHECKED,\
    $(eval $(var)_$(level) ?= $$($(var)_$(BASE_$(level)))))))

# Stage NUMBER_NAME runs flow/LEVEL/NAME.tcl, else that of the level that
# BASE_LEVEL names, and so on down the bases, else flow/common/NAME.tcl, and
# its key covers the settings arrays design and NAME unless
# ARRAYS_LEVEL_NAME, or that of the nearest base level, names others.
stage_name = $(word 3,$(subst _, ,$(1)))
script_in  = $(firstword $(wildcard flow/$(1)/$(2).tcl) $(if $(BASE_$(1)),$(call script_in,$(BASE_$(1)),$(2))))
script     = $(firstword $(call script_in,$(1),$(2)) flow/common/$(2).tcl)
arrays_in  = $(or $(ARRAYS_$(1)_$(2)),$(if $(BASE_$(1)),$(call arrays_in,$(BASE_$(1)),$(2))))
arrays     = $(or $(call arrays_in,$(1),$(2)),design $(2))

.PHONY: FORCE synth floorplan place checks ci
FORCE:

# ----------------------------------------------------------------------------
# Synthesis of a level
# ----------------------------------------------------------------------------
define synth_rules
$(1)_DIR := $(BUILD)/$(1)$(tag)

$$($(1)_DIR)/1_synth.key: FORCE
	@mkdir -p $$(@D)
	@RUN_DIR=$$($(1)_DIR) $(KEY) $$@ flow/$(1)/settings.tcl "design synth" "$(SYNTH_VERSION) $(PARAMS)" \
	    tools/synth.tcl flow/common/platform.tcl

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.key
	@echo "== $(1) synthesis $(PARAMS)"
	@rm -f $$@
	@env SETTINGS=flow/$(1)/settings.tcl RUN_DIR=$$($(1)_DIR) PARAMS="$(PARAMS)" \
	    THREADS=$(THREADS) SDC_HELPER_DIR=/opt/signoff SIGNOFF_MODE=func \
	    $(SYNTH_RUN) > $$($(1)_DIR)/1_synth.log 2>&1 \
	    || { tail -n 30 $$($(1)_DIR)/1_synth.log; exit 1; }
	@test -s $$@
	@cat $$($(1)_DIR)/1_synth.modules.rpt

.PHONY: $(1)-synth
$(1)-synth: $$($(1)_DIR)/1_synth.v
synth: $(1)-synth
endef

# ----------------------------------------------------------------------------
# Layout stages of a level
# ----------------------------------------------------------------------------
# stage_rules LEVEL STAGE INPUT: STAGE reads INPUT (netlist or database) and
# writes STAGE.odb and STAGE.def.
define stage_rules
$$($(1)_DIR)/$(2).key: FORCE $$($(1)_DIR)/$(basename $(3)).key
	@mkdir -p $$(@D)
	@RUN_DIR=$$($(1)_DIR) $(KEY) $$@ flow/$(1)/settings.tcl "$(call arrays,$(1),$(call stage_name,$(2)))" \
	    "$(PNR_VERSION) $(PARAMS)" $$($(1)_DIR)/$(basename $(3)).key \
	    $(call script,$(1),$(call stage_name,$(2))) $(wildcard $(PNR_HOOKS)/*.tcl)

$$($(1)_DIR)/$(2).odb: $$($(1)_DIR)/$(2).key $$($(1)_DIR)/$(3)
	@echo "== $(1) $(2)"
	@rm -f $$@
	@env SETTINGS=flow/$(1)/settings.tcl RUN_DIR=$$($(1)_DIR) STAGE=$(2) \
	    STAGE_INPUT=$$($(1)_DIR)/$(3) THREADS=$(THREADS) HOOKS=$(PNR_HOOKS) SIGNOFF_MODE=func \
	    $(PNR_RUN) $(call script,$(1),$(call stage_name,$(2))) > $$($(1)_DIR)/$(2).log 2>&1 \
	    || { tail -n 30 $$($(1)_DIR)/$(2).log; exit 1; }
	@test -s $$@

.PHONY: $(1)-$(call stage_name,$(2))
$(1)-$(call stage_name,$(2)): $$($(1)_DIR)/$(2).odb
endef

# chain LEVEL INPUT STAGES: the first stage reads INPUT, each further stage
# the database of the one before.
chain = $(if $(3),$(eval $(call stage_rules,$(1),$(firstword $(3)),$(2)))$(call chain,$(1),$(firstword $(3)).odb,$(wordlist 2,999,$(3))))

# The targets floorplan, global and place end at the stages that
# TARGETS_LEVEL names as TARGET:STAGE.
define target_rule
.PHONY: $(1)-$(word 1,$(subst :, ,$(2)))
$(1)-$(word 1,$(subst :, ,$(2))): $$($(1)_DIR)/$(word 2,$(subst :, ,$(2))).odb
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(call chain,$(level),1_synth.v,$(STAGES_$(level))))
$(foreach level,$(LEVELS),$(foreach target,$(TARGETS_$(level)),$(eval $(call target_rule,$(level),$(target)))))

# Levels that are only synthesized here, such as the patched RTL of an ECO,
# whose layout stages their own rules give
$(foreach level,$(SYNTH_ONLY),$(eval $(call synth_rules,$(level))))

# ECO levels chain their stages from a database that another level built
$(foreach level,$(ECO_LEVELS),$(call chain,$(level),$(ECO_START_$(level)),$(STAGES_$(level))))

floorplan: $(addsuffix -floorplan,$(LEVELS))
place:     $(addsuffix -place,$(LEVELS))

# ----------------------------------------------------------------------------
# Checks of a placed level
# ----------------------------------------------------------------------------
# LEVEL-checks holds the database that CHECKED_LEVEL names to its constraints,
# macros and supplies. LEVEL-check-floorplan holds the floorplan and that
# placement to the floorplan targets, with the locked limits of the level,
# or those that LIMITS_LEVEL names.
define check_rules
.PHONY: $(1)-checks $(1)-check-floorplan
$(1)-checks: $$($(1)_DIR)/$(CHECKED_$(1)).odb
	@echo "== $(1) checks"
	@env SETTINGS=flow/$(1)/settings.tcl RUN_DIR=$$($(1)_DIR) STAGE=checks \
	    STAGE_INPUT=$$($(1)_DIR)/$(CHECKED_$(1)).odb THREADS=$(THREADS) HOOKS=$(PNR_HOOKS) SIGNOFF_MODE=func \
	    $(PNR_RUN) flow/common/checks.tcl > $$($(1)_DIR)/checks.log 2>&1 \
	    || { grep -E '^FAIL|rror' $$($(1)_DIR)/checks.log | head -n 40; exit 1; }
	@tail -n 1 $$($(1)_DIR)/checks.log

$(1)-check-floorplan: $$($(1)_DIR)/$(CHECKED_$(1)).odb $$($(1)_DIR)/$(FLOORPLAN_$(1)).odb
	@echo "== $(1) floorplan targets"
	@for check in floorplan:$(FLOORPLAN_$(1)) placed:$(CHECKED_$(1)); do \
	    env SETTINGS=flow/$(1)/settings.tcl LIMITS=$(or $(LIMITS_$(1)),signoff/$(1).limits.toml) RUN_DIR=$$($(1)_DIR) \
	        CHECK_KIND=$$$${check%%:*} CHECK_DEF=$$($(1)_DIR)/$$$${check#*:}.def \
	        openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	        > $$($(1)_DIR)/check_floorplan.$$$${check%%:*}.log 2>&1 \
	        || { grep -E '^FAIL|rror' $$($(1)_DIR)/check_floorplan.$$$${check%%:*}.log; exit 1; }; \
	    grep -E '^(utilization|check_floorplan)' $$($(1)_DIR)/check_floorplan.$$$${check%%:*}.log; \
	done

checks: $(1)-checks $(1)-check-floorplan
endef

$(foreach level,$(LEVELS),$(if $(CHECKED_$(level)),$(eval $(call check_rules,$(level)))))

# LEVEL-paths reports the worst setup path of each class that the level's
# settings name (trial(path_classes)) on the stage that PATHS_LEVEL names.
define paths_rules
.PHONY: $(1)-paths
$(1)-paths: $$($(1)_DIR)/$(PATHS_$(1)).odb
	@env SETTINGS=flow/$(1)/settings.tcl RUN_DIR=$$($(1)_DIR) STAGE=$(PATHS_$(1)) \
	    STAGE_INPUT=$$< THREADS=$(THREADS) HOOKS=$(PNR_HOOKS) SIGNOFF_MODE=func \
	    $(PNR_RUN) flow/common/paths.tcl > $$($(1)_DIR)/paths.log 2>&1 \
	    || { tail -n 20 $$($(1)_DIR)/paths.log; exit 1; }
	@cat $$($(1)_DIR)/$(PATHS_$(1)).paths.rpt
endef

$(foreach level,$(LEVELS),$(if $(PATHS_$(level)),$(eval $(call paths_rules,$(level)))))

# Equivalence of a level's placed netlist and its RTL, after the level rules
-include tools/equiv.mk

ci: $(addsuffix -global,$(LEVELS)) checks

clean-%:
	rm -rf $(BUILD)/$*$(tag)

-include scripts/checks.mk
-include scripts/power.mk
-include scripts/power_activity.mk
-include scripts/power_trials.mk
-include scripts/reset_views.mk
include flow/views.mk

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Every release from RTL to GDS with its sign-off runs, own checks and
# hand-off views, as steps that start as soon as the steps they read have
# ended. Runs outside CI. Each step runs at its pinned thread count when the
# cores and memory it is given are free (scripts/run_step.py), and logs to
# SIGNOFF_STATE/STEP.log. A failed layout build stops the steps that read
# it; a failed sign-off run, check or view stops none, and the target fails
# at the end with the release and step named. make signoff-1.N runs one
# release's steps on what the build already holds.
CHECK_THREADS   ?= 2
SIGNOFF_STATE    = $(BUILD)/make-signoff
SIGNOFF_SCOPE   ?= all
step_run         = python3 scripts/run_step.py --state $(SIGNOFF_STATE)

# Cores, gigabytes and priority of each kind of step. The builds are on the
# path that every later release waits for, so they go first, and a tile's
# sign-off run comes before the core runs, which wait for it. Three core
# runs side by side filled the machine's 47 GB, and the kernel stopped one
# of them (run release_1_5), so a core run asks for 16 GB and two run at a
# time.
STEP_build       = $(THREADS) 6 0
STEP_tile_signoff = $(SIGNOFF_CORES) 6 1
STEP_core_signoff = $(SIGNOFF_CORES) 16 2
STEP_trials      = $(THREADS) 10 2
STEP_check       = $(CHECK_THREADS) 4 3
STEP_views       = $(THREADS) 4 3
STEP_sim         = $(SIM_THREADS) 2 3

# signoff_step NAME KIND PREREQUISITES COMMAND: a prerequisite of another
# release counts only in the whole run.
signoff_steps :=
define signoff_step
signoff_steps += $(1)
.PHONY: step-$(1)
step-$(1): $(addprefix step-,$(if $(filter all,$(SIGNOFF_SCOPE)),$(3),$(filter $(SIGNOFF_SCOPE)-%,$(3))))
	@$(step_run) --name $(1) --release $(firstword $(subst -, ,$(1))) \
	    --cores $(word 1,$(STEP_$(2))) --memory $(word 2,$(STEP_$(2))) --priority $(word 3,$(STEP_$(2))) \
	    --log $(SIGNOFF_STATE)/$(1).log $(if $(filter build,$(2)),,--keep-going) -- '$(4)'
endef

step_make  = $(MAKE) -j1 --no-print-directory
build_make = $(step_make) -S
check_make = $(step_make) -k THREADS=$(CHECK_THREADS)
run_signoff = signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(1)_full

# Release 1.0
$(eval $(call signoff_step,1.0-tile-build,build,,\
    $(build_make) gemm_tile-gds gemm_tile-netlist gemm_tile-views gemm_tile-image gemm_tile-scan-shift))
$(eval $(call signoff_step,1.0-tile-signoff,tile_signoff,1.0-tile-build,$(call run_signoff,gemm_tile)))
$(eval $(call signoff_step,1.0-core-build,build,1.0-tile-build,\
    $(build_make) gemm_core-gds gemm_core-netlist gemm_core-layout-image gemm_core-scan-shift))
$(eval $(call signoff_step,1.0-core-signoff,core_signoff,1.0-core-build 1.0-tile-signoff,$(call run_signoff,gemm_core)))
$(eval $(call signoff_step,1.0-checks,check,1.0-core-signoff,$(check_make) own-checks))
$(eval $(call signoff_step,1.0-views,views,1.0-core-build,$(step_make) -k views))

# Release 1.1, the ECO on release 1.0's core
$(eval $(call signoff_step,1.1-build,build,1.0-core-build,\
    $(build_make) progress-gds progress-netlist progress-image gemm_core_progress-scan-shift progress-tile-views))
$(eval $(call signoff_step,1.1-signoff,core_signoff,1.1-build 1.0-tile-signoff,$(call run_signoff,gemm_core_progress)))
$(eval $(call signoff_step,1.1-checks,check,1.1-signoff,$(check_make) progress-own-checks progress-upper-layers))
$(eval $(call signoff_step,1.1-views,views,1.1-build,$(step_make) -k progress-views))

# Release 1.2, the 1200 MHz grade. Its tile is frozen against release 1.0's
# and its core against release 1.1's. The grade's and the tape-out tile's
# sign-off runs read release 1.1's patched copy as their design and bench.
$(eval $(call signoff_step,1.2-tile-build,build,,\
    $(build_make) grade-gemm_tile-gds grade-gemm_tile-netlist grade-gemm_tile-views grade-gemm_tile-image \
    grade-gemm_tile-scan-shift))
$(eval $(call signoff_step,1.2-tile-signoff,tile_signoff,1.2-tile-build 1.0-tile-build 1.1-build,\
    $(step_make) progress-sources && $(call run_signoff,gemm_tile_1200)))
$(eval $(call signoff_step,1.2-core-build,build,1.2-tile-build 1.1-build,\
    $(build_make) progress-final grade-gemm_core-gds grade-gemm_core-netlist grade-gemm_core-layout-image \
    grade-gemm_core-scan-shift))
$(eval $(call signoff_step,1.2-core-signoff,core_signoff,1.2-core-build 1.2-tile-signoff,$(call run_signoff,gemm_core_1200)))
$(eval $(call signoff_step,1.2-checks,check,1.2-core-signoff,$(check_make) grade-own-checks))
$(eval $(call signoff_step,1.2-views,views,1.2-core-build,$(step_make) -k grade-views))

# Release 1.3, the tape-out build, frozen against release 1.2. Its
# metal-only trials copy its final databases.
$(eval $(call signoff_step,1.3-tile-build,build,,\
    $(build_make) spare-gemm_tile-gds spare-gemm_tile-netlist spare-gemm_tile-views spare-gemm_tile-image \
    spare-gemm_tile-scan-shift))
$(eval $(call signoff_step,1.3-tile-signoff,tile_signoff,1.3-tile-build 1.2-tile-build 1.1-build,\
    $(step_make) progress-sources && $(call run_signoff,gemm_tile_1200_spare)))
$(eval $(call signoff_step,1.3-core-build,build,1.3-tile-build 1.2-core-build,\
    $(build_make) grade-gemm_core-final spare-gemm_core-gds spare-gemm_core-netlist spare-gemm_core-layout-image \
    spare-gemm_core-scan-shift))
$(eval $(call signoff_step,1.3-core-signoff,core_signoff,1.3-core-build 1.3-tile-signoff,\
    $(call run_signoff,gemm_core_1200_spare)))
$(eval $(call signoff_step,1.3-checks,check,1.3-core-signoff,$(check_make) spare-own-checks spare-check-spares-bad))
$(eval $(call signoff_step,1.3-trials,trials,1.3-core-build,$(step_make) -k spare-trials))
$(eval $(call signoff_step,1.3-views,views,1.3-core-build,$(step_make) -k spare-views))

# Release 1.4, the metal-only change on release 1.3's final core
$(eval $(call signoff_step,1.4-build,build,1.3-core-build,\
    $(build_make) metal-final metal-gds metal-netlist metal-image metal-scan-shift spare-gemm_core_1200_metal-synth))
$(eval $(call signoff_step,1.4-signoff,core_signoff,1.4-build 1.3-tile-signoff,$(call run_signoff,gemm_core_1200_metal)))
$(eval $(call signoff_step,1.4-checks,check,1.4-signoff 1.3-tile-signoff,\
    $(check_make) metal-own-checks metal-check-spares-bad metal-paths metal-reach))
$(eval $(call signoff_step,1.4-sim,sim,1.4-build,$(step_make) -k metal-sim))
# Release 1.4's views are compared with release 1.3's.
$(eval $(call signoff_step,1.4-views,views,1.4-build 1.3-views,$(step_make) -k metal-views))

# Release 1.5, the power-recovery build, frozen against release 1.2. Its
# sign-off runs read its patched copy as design and bench, and its power
# report reads both runs.
$(eval $(call signoff_step,1.5-tile-build,build,,\
    $(build_make) low-power-gemm_tile-gds low-power-gemm_tile-netlist low-power-gemm_tile-views \
    low-power-gemm_tile-image low-power-gemm_tile-scan-shift))
$(eval $(call signoff_step,1.5-tile-signoff,tile_signoff,1.5-tile-build 1.2-tile-build,\
    $(step_make) low-power-sources && $(call run_signoff,gemm_tile_1200_low_power)))
$(eval $(call signoff_step,1.5-core-build,build,1.5-tile-build,\
    $(build_make) low-power-gemm_core-gds low-power-gemm_core-netlist low-power-gemm_core-layout-image \
    low-power-gemm_core-scan-shift))
$(eval $(call signoff_step,1.5-core-signoff,core_signoff,1.5-core-build 1.5-tile-signoff 1.2-core-build,\
    $(step_make) low-power-sources && $(call run_signoff,gemm_core_1200_low_power)))
$(eval $(call signoff_step,1.5-checks,check,1.5-core-signoff,\
    $(check_make) low-power-own-checks low-power-check-spares-bad))
$(eval $(call signoff_step,1.5-trials,trials,1.5-core-build,$(step_make) -k low-power-trials))
$(eval $(call signoff_step,1.5-sim,sim,1.5-core-build,$(step_make) -k low-power-sim))
$(eval $(call signoff_step,1.5-views,views,1.5-core-build,$(step_make) -k low-power-views))
$(eval $(call signoff_step,1.5-power,check,1.5-core-signoff,\
    $(step_make) power-report power-hold power-activity-tables POWER_RELEASE=1.5 POWER_THREADS=$(CHECK_THREADS) \
    POWER_SIM_THREADS=$(CHECK_THREADS) ACTIVITY_THREADS=$(CHECK_THREADS)))

# Release 1.6, release 1.5's tile with the core built anew from release 1.5's
# patched copy and the mend of the data ports' ready and the pass count.
# Its core is frozen against release 1.2's, like release 1.5's.
$(eval $(call signoff_step,1.6-core-build,build,1.5-tile-build,\
    $(build_make) mend-gemm_core-gds mend-gemm_core-netlist mend-gemm_core-layout-image \
    mend-gemm_core-scan-shift))
$(eval $(call signoff_step,1.6-core-signoff,core_signoff,1.6-core-build 1.5-tile-signoff 1.2-core-build,\
    $(step_make) mend-sources && $(call run_signoff,gemm_core_1200_low_power_mend)))
$(eval $(call signoff_step,1.6-checks,check,1.6-core-signoff,\
    $(check_make) mend-own-checks mend-check-spares-bad))
$(eval $(call signoff_step,1.6-sim,sim,1.6-core-build,$(step_make) -k mend-sim))
$(eval $(call signoff_step,1.6-views,views,1.6-core-build,$(step_make) -k mend-views))

# Release 1.7, the data-port and pass-count mend made in metal alone on
# release 1.4's final core
$(eval $(call signoff_step,1.7-build,build,1.4-build,\
    $(build_make) metal-mend-final metal-mend-gds metal-mend-netlist metal-mend-image metal-mend-scan-shift \
    spare-gemm_core_1200_metal_mend-synth))
$(eval $(call signoff_step,1.7-signoff,core_signoff,1.7-build 1.3-tile-signoff,$(call run_signoff,gemm_core_1200_metal_mend)))
$(eval $(call signoff_step,1.7-checks,check,1.7-signoff 1.3-tile-signoff,\
    $(check_make) metal-mend-own-checks metal-mend-check-spares-bad metal-mend-paths))
$(eval $(call signoff_step,1.7-sim,sim,1.7-build,$(step_make) -k metal-mend-sim))
# Release 1.7's views are compared with release 1.3's.
$(eval $(call signoff_step,1.7-views,views,1.7-build 1.3-views,$(step_make) -k metal-mend-views))

step_scope = $(if $(filter all,$(SIGNOFF_SCOPE)),$(signoff_steps),$(filter $(SIGNOFF_SCOPE)-%,$(signoff_steps)))

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5 signoff-1.6 signoff-1.7
signoff:
	@rm -rf $(SIGNOFF_STATE)
	@mkdir -p $(SIGNOFF_STATE)
	@$(step_run) --sample & sampler=$$!; trap "kill $$sampler" EXIT; \
	$(MAKE) --no-print-directory -k -j $(words $(step_scope)) $(addprefix step-,$(step_scope)); \
	$(step_run) --summary $(step_scope)

signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5 signoff-1.6 signoff-1.7: signoff-%:
	@$(MAKE) --no-print-directory signoff SIGNOFF_SCOPE=$*
