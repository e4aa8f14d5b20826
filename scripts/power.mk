# ----------------------------------------------------------------------------
# power.mk  Flat power report of the release 1.4 core
# ----------------------------------------------------------------------------

POWER_DIR        := $(BUILD)/power/report
POWER_THREADS    := 4
POWER_CORE_RUN   := $(BUILD)/signoff/gemm_core_1200_metal_full
POWER_TILE_RUN   := $(BUILD)/signoff/gemm_tile_1200_spare_full
POWER_LIMITS     := signoff/gemm_core_1200_spare.limits.toml
POWER_TABLES     := doc/power

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# The workload's dump of the whole core by default, from power-activity.
# POWER_ACTIVITY=signoff takes sign-off's activity scripts instead, the
# top's and the tile's (u_tile0 on the core's workload) on every tile.
POWER_DUMP       := $(BUILD)/power/activity/workload.saif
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
	@echo "== flat power of gemm_core_1200_metal into $(1)"
	@env SETTINGS=flow/gemm_core_1200_metal/settings.tcl OUT=$(1) \
	    CORE_NETLIST=$(BUILD)/gemm_core_1200_metal/6_final.v \
	    TILE_NETLIST=$(BUILD)/gemm_tile_1200_spare/6_final.v \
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
POWER_REFERENCE  := $(BUILD)/power/reference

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
	    --inputs "scripts/power_report.tcl on gemm_core_1200_metal and gemm_tile_1200_spare (6_final.v, sign-off's TT.spef, func mode), activity $(POWER_ACTIVITY) (run power_report)" \
	    --out $(POWER_TABLES)

# Hold cells of the flat run, the psum_in padding of each tile apart
.PHONY: power-hold
power-hold:
	@python3 scripts/power_hold.py --report $(POWER_DIR) --out $(POWER_TABLES)/power_hold.txt
