# ----------------------------------------------------------------------------
# power.mk  Simulator run for the workload activity of a release
# ----------------------------------------------------------------------------

# The release, its levels and its patched copy come from POWER_RELEASE
# (scripts/power.mk), read after this file, so they are used in recipes only.
POWER_SIM_DIR      ?= $(power_build)/activity
POWER_SIM_THREADS   = 4
POWER_CORE_NETLIST  = $(power_core_dir)/6_final.v
POWER_TILE_NETLIST  = $(power_tile_dir)/6_final.v

# poppy leaves every instance of a module with a specify block out of its
# SAIF, so the kit's models of the three flavours are copied without those
# blocks. -nospecify drops them from the run in any case.
POWER_CELLS         = $(POWER_SIM_DIR)/cells.v
POWER_SIM_SOURCES   = -I $(power_src)/rtl $(power_src)/tb/ovp_model.sv $(power_src)/tb/gemm_core_tb.sv \
                      scripts/scan_cells.v scripts/core_scan_cells.v $(POWER_CELLS) $(POWER_TILE_NETLIST) \
                      $(sort $(wildcard $(power_src)/tb/models/*.v)) $(POWER_CORE_NETLIST)
POWER_SIM_RUN       = $(SIM) sim --threads $(POWER_SIM_THREADS) --build-threads $(POWER_SIM_THREADS) \
                      --cache $(POWER_SIM_DIR)/cache -nospecify

.PHONY: power-activity power-sim-tool

power-sim-tool:
	@command -v $(SIM) >/dev/null || { echo "FAIL $(SIM) is not installed"; exit 1; }
	@$(MAKE) --no-print-directory $(power_sources)

# ----------------------------------------------------------------------------
# Workload on the routed core with its eight routed tiles
# ----------------------------------------------------------------------------
# A missing netlist comes from the release's own target where it has one
# (power_core_target, power_tile_target), which runs only where the file is
# missing, so that no released database is remade here. The SAIF covers
# gemm_core_tb.dut from time 0 to the end of the run, the window of
# sign-off's power check. The VCD holds the values that the activity tables
# count, and read_vcd takes it as well.
power-activity: power-sim-tool
	@$(if $(power_core_target),test -s $(POWER_CORE_NETLIST) || $(MAKE) --no-print-directory $(power_core_target))
	@$(if $(power_tile_target),test -s $(POWER_TILE_NETLIST) || $(MAKE) --no-print-directory $(power_tile_target))
	@for file in $(POWER_CORE_NETLIST) $(POWER_TILE_NETLIST) $(SCAN_SOURCES); do \
	    test -s $$file || { echo "FAIL power-activity: no $$file"; exit 1; }; \
	done
	@mkdir -p $(POWER_SIM_DIR)
	@rm -f $(POWER_SIM_DIR)/workload.saif $(POWER_SIM_DIR)/workload.raw.saif $(POWER_SIM_DIR)/workload.vcd \
	    $(POWER_SIM_DIR)/workload.log
	@tclsh scripts/scan_library.tcl $(POWER_CELLS).kit "R L SL" $(SCAN_SOURCES)
	@sed '/^[[:space:]]*specify\b/,/^[[:space:]]*endspecify\b/d' $(POWER_CELLS).kit > $(POWER_CELLS)
	@if grep -q 'specify' $(POWER_CELLS) || \
	    [ $$(grep -c '^module ' $(POWER_CELLS)) -ne $$(grep -c '^module ' $(POWER_CELLS).kit) ]; then \
	    echo "FAIL power-activity: the copy of the cell models lost a module or kept a specify block"; exit 1; \
	fi
	@rm -f $(POWER_CELLS).kit
	@echo "== workload activity of $(POWER_CORE_NETLIST) with the tiles of $(POWER_TILE_NETLIST)"
	@log=$(POWER_SIM_DIR)/workload.log; start=$$(date +%s); \
	$(POWER_SIM_RUN) --top gemm_core_tb $(POWER_SIM_SOURCES) \
	    --activity $(POWER_SIM_DIR)/workload.raw.saif --activity-scope gemm_core_tb.dut \
	    -vcd $(POWER_SIM_DIR)/workload.vcd +test=workload $(METAL_CLK_ARG) > $$log 2>&1; \
	status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $$log; \
	last=$$(grep -v '^[[:space:]]*$$' $$log | grep -v '^exit ' | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	    tail -n 12 $$log; echo "FAIL power-activity: test=workload did not end with BENCH PASS (log $$log)"; exit 1; \
	fi; \
	grep '^FIGURE' $$log; tail -n 1 $$log
	@test -s $(POWER_SIM_DIR)/workload.raw.saif && test -s $(POWER_SIM_DIR)/workload.vcd \
	    || { echo "FAIL power-activity: the run wrote no SAIF or no VCD"; exit 1; }

# The SAIF escapes '.' and '$' inside the netlist's escaped names, and
# read_saif then finds none of those instances. Brackets stay escaped, as
# sta names them.
	@sed 's/\\\([.$$]\)/\1/g' $(POWER_SIM_DIR)/workload.raw.saif > $(POWER_SIM_DIR)/workload.saif
	@rm -f $(POWER_SIM_DIR)/workload.raw.saif
	@grep -m 1 '^(DURATION ' $(POWER_SIM_DIR)/workload.saif \
	    || { echo "FAIL power-activity: no DURATION in the SAIF"; exit 1; }
	@echo "pass power-activity: $(POWER_SIM_DIR)/workload.saif, $(POWER_SIM_DIR)/workload.vcd"
