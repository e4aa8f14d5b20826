# ----------------------------------------------------------------------------
# power.mk  Flat power report of a release's core
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------
# POWER_RELEASE=1.5 reads the power-recovery build and writes its own build
# folder and tables, with release 1.4's tables as the comparison. Release
# 1.4 has no limits of its own and keeps those of the tape-out core. The
# power-recovery build's netlists are never made here: its report runs once
# its sign-off runs exist.
POWER_RELEASE    ?= 1.4

ifeq ($(POWER_RELEASE),1.4)
power_core_level := gemm_core_1200_metal
power_tile_level := gemm_tile_1200_spare
power_build      := $(BUILD)/power
power_run_name   := power_report
power_sources     = metal-sources
power_src         = $(metal_src)
power_core_target = metal-netlist
power_tile_target = spare-gemm_tile-netlist
POWER_LIMITS     := signoff/gemm_core_1200_spare.limits.toml
POWER_TABLES     := doc/power
power_baseline   :=
power_tile_activity := u_tile0
else ifeq ($(POWER_RELEASE),1.5)
power_core_level := gemm_core_1200_low_power
power_tile_level := gemm_tile_1200_low_power
power_build      := $(BUILD)/power-1.5
power_run_name   := power_report_1_5
power_sources     = low-power-sources
power_src         = $(low_power_src)
power_core_target =
power_tile_target =
POWER_LIMITS     := signoff/gemm_core_1200_low_power.limits.toml
POWER_TABLES     := doc/power_1_5
power_baseline   := doc/power
power_tile_activity := u_tile2
else
$(error POWER_RELEASE is 1.4 or 1.5, not $(POWER_RELEASE))
endif

power_core_dir   := $(BUILD)/$(power_core_level)
power_tile_dir   := $(BUILD)/$(power_tile_level)
POWER_DIR        := $(power_build)/report
POWER_THREADS    := 4
POWER_CORE_RUN   := $(BUILD)/signoff/$(power_core_level)_full
POWER_TILE_RUN   := $(BUILD)/signoff/$(power_tile_level)_full

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# The workload's dump of the whole core by default, from power-activity.
# POWER_ACTIVITY=signoff takes sign-off's activity scripts instead, the
# top's and the tile's (u_tile0 on the core's workload) on every tile.
POWER_DUMP       := $(power_build)/activity/workload.saif
POWER_SCOPE      ?= gemm_core_tb/dut
POWER_ACTIVITY   ?= $(POWER_DUMP)

power_signoff_activity = $(POWER_CORE_RUN)/activity/activity.tcl \
    $(foreach tile,0 1 2 3 4 5 6 7,u_tile$(tile)=$(POWER_TILE_RUN)/activity/activity.tcl)

ifeq ($(POWER_ACTIVITY),signoff)
power_activity       = $(power_signoff_activity)
power_activity_rule  =
else
power_activity       = $(POWER_ACTIVITY)
power_activity_rule  = $(if $(filter $(POWER_DUMP),$(POWER_ACTIVITY)),power-activity)
endif

# ----------------------------------------------------------------------------
# Flat analysis
# ----------------------------------------------------------------------------
# $(call power_run,FOLDER,ACTIVITY)
define power_run
	@mkdir -p $(1)
	@echo "== flat power of $(power_core_level) into $(1)"
	@env SETTINGS=flow/$(power_core_level)/settings.tcl OUT=$(1) \
	    CORE_NETLIST=$(power_core_dir)/6_final.v \
	    TILE_NETLIST=$(power_tile_dir)/6_final.v \
	    CORE_SPEF=$(POWER_CORE_RUN)/parasitics/TT.spef TILE_SPEF=$(POWER_TILE_RUN)/parasitics/TT.spef \
	    ACTIVITY="$(2)" SCOPE=$(POWER_SCOPE) \
	    sta -threads $(POWER_THREADS) -no_splash -exit scripts/power_report.tcl \
	    > $(1)/power_report.log 2>&1; \
	status=$$?; \
	grep -E '^(activity|annotation|group|power_report|Error)' $(1)/power_report.log; \
	if [ $$status -ne 0 ] || ! grep -q '^power_report: done' $(1)/power_report.log; then \
	    echo "FAIL power report, see $(1)/power_report.log"; exit 1; \
	fi
endef

# The reference run takes sign-off's activity scripts, so that the
# comparison can part the activity from the rest of the analysis.
POWER_REFERENCE  := $(power_build)/reference

.PHONY: power-report power-reference
power-reference:
	$(call power_run,$(POWER_REFERENCE),$(power_signoff_activity))

power-report: $(power_activity_rule) power-reference
	$(call power_run,$(POWER_DIR),$(power_activity))
	@mkdir -p $(POWER_TABLES)
	@python3 scripts/power_tables.py --report $(POWER_DIR) --reference $(POWER_REFERENCE) \
	    --limits $(POWER_LIMITS) \
	    --core-report $(POWER_CORE_RUN)/report.json --tile-report $(POWER_TILE_RUN)/report.json \
	    --core-instances $(POWER_CORE_RUN)/power/instances.tsv \
	    --tile-instances $(POWER_TILE_RUN)/power/instances.tsv \
	    --inputs "scripts/power_report.tcl on $(power_core_level) and $(power_tile_level) (6_final.v, sign-off's TT.spef, func mode), activity $(POWER_ACTIVITY) (run $(power_run_name))" \
	    --tile-activity $(power_tile_activity) \
	    $(if $(power_baseline),--baseline $(power_baseline)) --out $(POWER_TABLES)

# Hold cells of the flat run, the psum_in padding of each tile apart. The
# power-recovery tile takes the abutment hold credit on psum_in, so it may
# need no padding there.
power_hold_options = $(if $(filter 1.5,$(POWER_RELEASE)),--padding-optional)

.PHONY: power-hold
power-hold:
	@python3 scripts/power_hold.py --report $(POWER_DIR) --run $(power_run_name) $(power_hold_options) \
	    --out $(POWER_TABLES)/power_hold.txt
