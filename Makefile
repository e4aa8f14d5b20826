# ----------------------------------------------------------------------------
# Makefile  Garret-GEMM build from RTL to placed layouts
# ----------------------------------------------------------------------------

include tools/tools.mk
-include tools/sim.mk
-include tools/progress.mk
-include tools/metal.mk
-include tools/power.mk

SHELL   := /bin/bash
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
# BASE_LEVEL names, else flow/common/NAME.tcl, and its key covers the settings
# arrays design and NAME unless ARRAYS_LEVEL_NAME, or that of the base level,
# names others.
stage_name = $(word 3,$(subst _, ,$(1)))
script     = $(firstword $(wildcard flow/$(1)/$(2).tcl) $(if $(BASE_$(1)),$(wildcard flow/$(BASE_$(1))/$(2).tcl)) \
                 flow/common/$(2).tcl)
arrays     = $(or $(ARRAYS_$(1)_$(2)),$(if $(BASE_$(1)),$(ARRAYS_$(BASE_$(1))_$(2))),design $(2))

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
# placement to the floorplan targets.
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
	    env SETTINGS=flow/$(1)/settings.tcl LIMITS=signoff/$(1).limits.toml RUN_DIR=$$($(1)_DIR) \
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
# Release 1.0 from RTL to GDS, the tile before the top, each level's whole
# sign-off run, the project's own checks and the hand-off views. Release 1.1
# then follows as the ECO on release 1.0's core, with its own sign-off run,
# checks and views, release 1.2, the 1200 MHz grade, from RTL to GDS at both
# levels, with its sign-off runs, checks and views, and release 1.3, the
# grade's tape-out build with spare cells, likewise, with its metal-only
# trials, and release 1.4, the metal-only change on release 1.3's core,
# with its sign-off run, checks and views. Runs outside CI. A failed run or
# check stops none of the later steps, and the target fails at the end.
SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4
signoff:
	@status=0; \
	$(MAKE) signoff-1.0 || status=1; \
	$(MAKE) signoff-1.1 || status=1; \
	$(MAKE) signoff-1.2 || status=1; \
	$(MAKE) signoff-1.3 || status=1; \
	$(MAKE) signoff-1.4 || status=1; \
	exit $$status

signoff-1.0:
	@status=0; \
	$(MAKE) gemm_tile-gds gemm_tile-netlist gemm_tile-views gemm_tile-image gemm_tile-scan-shift || exit 1; \
	signoff run signoff/gemm_tile.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/gemm_tile_full || status=1; \
	$(MAKE) gemm_core-gds gemm_core-netlist gemm_core-layout-image gemm_core-scan-shift || exit 1; \
	signoff run signoff/gemm_core.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/gemm_core_full || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

signoff-1.1:
	@status=0; \
	$(MAKE) progress-gds progress-netlist progress-image gemm_core_progress-scan-shift || exit 1; \
	signoff run signoff/gemm_core_progress.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/gemm_core_progress_full || status=1; \
	$(MAKE) progress-own-checks || status=1; \
	$(MAKE) progress-upper-layers || status=1; \
	$(MAKE) progress-views || status=1; \
	exit $$status

# The grade's core is held to release 1.1's outline and pins, so it comes
# after release 1.1's ECO.
signoff-1.2:
	@status=0; \
	$(MAKE) grade-gemm_tile-gds grade-gemm_tile-netlist grade-gemm_tile-views grade-gemm_tile-image \
	    grade-gemm_tile-scan-shift || exit 1; \
	signoff run signoff/gemm_tile_1200.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/gemm_tile_1200_full || status=1; \
	$(MAKE) progress-final grade-gemm_core-gds grade-gemm_core-netlist grade-gemm_core-layout-image \
	    grade-gemm_core-scan-shift || exit 1; \
	signoff run signoff/gemm_core_1200.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/gemm_core_1200_full || status=1; \
	$(MAKE) grade-own-checks || status=1; \
	$(MAKE) grade-views || status=1; \
	exit $$status

# The tape-out build is held to release 1.2's outline and pins, so it comes
# after release 1.2. Its metal-only trials change its final databases.
signoff-1.3:
	@status=0; \
	$(MAKE) spare-gemm_tile-gds spare-gemm_tile-netlist spare-gemm_tile-views spare-gemm_tile-image \
	    spare-gemm_tile-scan-shift || exit 1; \
	signoff run signoff/gemm_tile_1200_spare.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/gemm_tile_1200_spare_full || status=1; \
	$(MAKE) grade-gemm_core-final spare-gemm_core-gds spare-gemm_core-netlist spare-gemm_core-layout-image \
	    spare-gemm_core-scan-shift || exit 1; \
	signoff run signoff/gemm_core_1200_spare.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/gemm_core_1200_spare_full || status=1; \
	$(MAKE) spare-own-checks || status=1; \
	$(MAKE) spare-check-spares-bad || status=1; \
	$(MAKE) spare-trials || status=1; \
	$(MAKE) spare-views || status=1; \
	exit $$status

# The metal-only change starts from release 1.3's final core database, so it
# comes after release 1.3, whose trials leave that database as it is.
signoff-1.4:
	@status=0; \
	$(MAKE) metal-final metal-gds metal-netlist metal-image metal-scan-shift || exit 1; \
	$(MAKE) spare-gemm_core_1200_metal-synth || exit 1; \
	signoff run signoff/gemm_core_1200_metal.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/gemm_core_1200_metal_full || status=1; \
	$(MAKE) metal-own-checks || status=1; \
	$(MAKE) metal-check-spares-bad || status=1; \
	$(MAKE) metal-paths metal-reach || status=1; \
	$(MAKE) metal-sim || status=1; \
	$(MAKE) metal-views || status=1; \
	exit $$status
