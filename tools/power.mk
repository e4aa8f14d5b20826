# ----------------------------------------------------------------------------
# power.mk  Simulator run for the workload activity of release 1.4
# ----------------------------------------------------------------------------

POWER_SIM_DIR     ?= build/power/activity
POWER_SIM_THREADS  = 4
POWER_TILE_NETLIST = $(BUILD)/gemm_tile_1200_spare/6_final.v

# poppy leaves every instance of a module with a specify block out of its
# SAIF, so the kit's models of the scan shift run are read from a copy
# without those blocks. -nospecify drops them from the run in any case.
POWER_CELLS        = $(POWER_SIM_DIR)/cells.v
POWER_SIM_SOURCES  = -I $(METAL_SRC)/rtl $(METAL_SRC)/tb/ovp_model.sv $(METAL_SRC)/tb/gemm_core_tb.sv \
                     $(patsubst $(metal_dir)/scan/cells.v,$(POWER_CELLS),$(METAL_NETLIST_SOURCES)) \
                     $(metal_dir)/6_final.v
POWER_SIM_RUN      = $(SIM) sim --threads $(POWER_SIM_THREADS) --build-threads $(POWER_SIM_THREADS) \
                     --cache $(POWER_SIM_DIR)/cache -nospecify

.PHONY: power-activity

# ----------------------------------------------------------------------------
# Workload on the routed core with its eight routed tiles
# ----------------------------------------------------------------------------
# The netlists and the cell models come from their own targets, which run
# only where a file is missing, so that no released database is remade here.
# The SAIF covers gemm_core_tb.dut from time 0 to the end of the run, the
# window of sign-off's power check. The VCD holds the values that the
# activity tables count, and read_vcd takes it as well.
power-activity: metal-sim-tool
	@test -s $(metal_dir)/6_final.v || $(MAKE) --no-print-directory metal-netlist
	@test -s $(metal_dir)/scan/cells.v || $(MAKE) --no-print-directory metal-scan-shift
	@test -s $(POWER_TILE_NETLIST) || $(MAKE) --no-print-directory spare-gemm_tile-netlist
	@for file in $(metal_dir)/6_final.v $(metal_dir)/scan/cells.v $(POWER_TILE_NETLIST); do \
	    test -s $$file || { echo "FAIL power-activity: no $$file"; exit 1; }; \
	done
	@mkdir -p $(POWER_SIM_DIR)
	@rm -f $(POWER_SIM_DIR)/workload.saif $(POWER_SIM_DIR)/workload.raw.saif $(POWER_SIM_DIR)/workload.vcd \
	    $(POWER_SIM_DIR)/workload.log
	@sed '/^[[:space:]]*specify\b/,/^[[:space:]]*endspecify\b/d' $(metal_dir)/scan/cells.v > $(POWER_CELLS)
	@if grep -q 'specify' $(POWER_CELLS) || \
	    [ $$(grep -c '^module ' $(POWER_CELLS)) -ne $$(grep -c '^module ' $(metal_dir)/scan/cells.v) ]; then \
	    echo "FAIL power-activity: the copy of the cell models lost a module or kept a specify block"; exit 1; \
	fi
	@echo "== workload activity of $(metal_dir)/6_final.v with the tiles of $(POWER_TILE_NETLIST)"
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
