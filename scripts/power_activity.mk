# ----------------------------------------------------------------------------
# power_activity.mk  Tables of the workload activity of release 1.4
# ----------------------------------------------------------------------------

# The tables read the activity that make power-activity left in the build
# and never start the simulator. A missing input fails the target.
ACTIVITY_DIR      ?= $(BUILD)/power/activity
ACTIVITY_TABLES   ?= doc/power
ACTIVITY_THREADS   = 4
ACTIVITY_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: power-activity-tables
power-activity-tables:
	@python3 scripts/activity_tables.py --saif $(ACTIVITY_DIR)/workload.saif --vcd $(ACTIVITY_DIR)/workload.vcd \
	    --log $(ACTIVITY_DIR)/workload.log --core-netlist $(BUILD)/gemm_core_1200_metal/6_final.v \
	    --tile-netlist $(BUILD)/gemm_tile_1200_spare/6_final.v \
	    --report $(BUILD)/signoff/gemm_core_1200_metal_full/report.json --lib-dir $(ACTIVITY_LIB_DIR) \
	    --work $(ACTIVITY_DIR)/tables --out $(ACTIVITY_TABLES) --threads $(ACTIVITY_THREADS)
