# ----------------------------------------------------------------------------
# power_activity.mk  Tables of the workload activity of a release
# ----------------------------------------------------------------------------

# The tables read the activity that make power-activity left in the build
# and never start the simulator. A missing input fails the target. The
# release comes from POWER_RELEASE (scripts/power.mk).
ACTIVITY_DIR      ?= $(power_build)/activity
ACTIVITY_TABLES   ?= $(POWER_TABLES)
ACTIVITY_THREADS   = 4
ACTIVITY_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Release 1.4's spare flop that holds STATUS.ERROR. Later builds have the
# flag in the RTL, so their spare flops stay spares.
activity_error_flop = $(if $(filter 1.4,$(POWER_RELEASE)),spare_0_reset_flop_hclk)

.PHONY: power-activity-tables
power-activity-tables:
	@python3 scripts/activity_tables.py --saif $(ACTIVITY_DIR)/workload.saif --vcd $(ACTIVITY_DIR)/workload.vcd \
	    --log $(ACTIVITY_DIR)/workload.log --core-netlist $(power_core_dir)/6_final.v \
	    --tile-netlist $(power_tile_dir)/6_final.v --error-flop "$(activity_error_flop)" \
	    --report $(POWER_CORE_RUN)/report.json --lib-dir $(ACTIVITY_LIB_DIR) \
	    --work $(ACTIVITY_DIR)/tables --out $(ACTIVITY_TABLES) --threads $(ACTIVITY_THREADS)
