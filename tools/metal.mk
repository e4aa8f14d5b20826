# ----------------------------------------------------------------------------
# metal.mk  Simulator runs of the release 1.4 patched copy
# ----------------------------------------------------------------------------

METAL_SRC       = $(metal_src)
METAL_SIM_DIR  ?= build/sim-metal
METAL_CLK_ARG   = +period_ns=0.833

# The patched copy is made by metal-sources first, so its files are listed
# when a recipe runs, not when this file is read.
METAL_SIM_SOURCES = -I $(METAL_SRC)/rtl $(sort $(wildcard $(METAL_SRC)/rtl/*.v $(METAL_SRC)/rtl/*/*.v)) \
                    $(sort $(wildcard $(METAL_SRC)/tb/models/*.v))
METAL_SIM_BENCH   = $(METAL_SRC)/tb/ovp_model.sv $(METAL_SRC)/tb/gemm_core_tb.sv \
                    $(METAL_SRC)/tb/gemm_core_checks.sv
METAL_SIM_RUN     = $(SIM) sim --threads $(SIM_THREADS) --cache $(METAL_SIM_DIR)/cache

# The sign-off runs and one job of 65,536 passes, which is too long for
# sign-off. test=regs and test=reset_fabric include the cases of
# STATUS.ERROR.
METAL_SIGNOFF_RUNS = $(BENCH_RUNS) test=progress
METAL_BENCH_RUNS   = $(METAL_SIGNOFF_RUNS) test=full_count:watchdog_us=5000
METAL_RESET_RUNS   = $(RESET_RUNS) test=progress

.PHONY: metal-sim-tool metal-bench-sim metal-random-start metal-four-state metal-four-state-x \
        metal-late-sync metal-wrap

metal-sim-tool: metal-sources
	@command -v $(SIM) >/dev/null || { echo "FAIL $(SIM) is not installed"; exit 1; }
	@mkdir -p $(METAL_SIM_DIR)

# ----------------------------------------------------------------------------
# Every testbench run in four states
# ----------------------------------------------------------------------------
metal-bench-sim: metal-sim-tool
	@failed=0; \
	for run in $(METAL_BENCH_RUNS); do \
	    name=$$(echo $$run | sed 's/test=//; s/:seed=/-seed/; s/:.*//'); log=$(METAL_SIM_DIR)/bench-$$name.log; \
	    $(METAL_SIM_RUN) $(METAL_SIM_SOURCES) $(METAL_SIM_BENCH) --top gemm_core_tb \
	        +$$(echo $$run | sed 's/:/ +/g') $(METAL_CLK_ARG) > $$log 2>&1; \
	    $(sim_judge); \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Reset runs from a random start state of the core
# ----------------------------------------------------------------------------
metal-random-start: metal-sim-tool
	@failed=0; \
	for seed in $(RANDOM_SEEDS); do \
	    for run in $(METAL_RESET_RUNS); do \
	        name=$$(echo $$run | sed 's/test=//')-start$$seed; log=$(METAL_SIM_DIR)/random-$$name.log; \
	        $(METAL_SIM_RUN) $(METAL_SIM_SOURCES) $(METAL_SIM_BENCH) --top gemm_core_tb \
	            --two-state=random:$$seed --two-state-module gemm_core \
	            +$$(echo $$run | sed 's/:/ +/g') $(METAL_CLK_ARG) > $$log 2>&1; \
	        $(sim_judge); \
	    done; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Control outputs, PROGRESS and STATUS known after reset
# ----------------------------------------------------------------------------
metal-four-state: metal-sim-tool
	@failed=0; name=four-state; log=$(METAL_SIM_DIR)/four-state.log; \
	$(METAL_SIM_RUN) $(METAL_SIM_SOURCES) $(METAL_SRC)/tb/four_state_tb.sv --top four_state_tb \
	    $(METAL_CLK_ARG) > $$log 2>&1; \
	$(sim_judge); \
	exit $$failed

# The same check with hresetn unknown during its reset must fail
metal-four-state-x: metal-sim-tool
	@log=$(METAL_SIM_DIR)/four-state-x.log; \
	$(METAL_SIM_RUN) $(METAL_SIM_SOURCES) $(METAL_SRC)/tb/four_state_tb.sv --top four_state_tb \
	    +x_input=hresetn $(METAL_CLK_ARG) > $$log 2>&1; \
	if grep -q '^BENCH FAIL' $$log; then \
	    echo "pass four-state-x (the check failed as it must)"; \
	else \
	    tail -n 12 $$log; echo "FAIL four-state-x: an unknown hresetn went unreported"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Every testbench run with synchronizers that may resolve late
# ----------------------------------------------------------------------------
# The model tb/late_sync/sync_2ff.sv of the patched copy stands in for the
# synchronizer, and all four may resolve late, test=progress included, since
# its compute reset sweep places the edge that writes pass 0 from each job's
# own rise of act_ready. A run passes when the simulator exits 0, the last
# line of the bench is BENCH PASS, the four synchronizers each print their
# count, and at least one change resolved late.
METAL_LATE_SEEDS   = 1 2
METAL_LATE_RUNS    = $(METAL_SIGNOFF_RUNS)
METAL_LATE_SOURCES = -I $(METAL_SRC)/rtl \
                     $(sort $(filter-out %/lib/sync_2ff.v,$(wildcard $(METAL_SRC)/rtl/*.v $(METAL_SRC)/rtl/*/*.v))) \
                     $(sort $(wildcard $(METAL_SRC)/tb/models/*.v)) $(METAL_SRC)/tb/late_sync/sync_2ff.sv

metal-late-sync: metal-sim-tool
	@test -s $(METAL_SRC)/tb/late_sync/sync_2ff.sv || { echo "FAIL no late synchronizer model in the patched copy"; exit 1; }
	@failed=0; \
	for seed in $(METAL_LATE_SEEDS); do \
	    for run in $(METAL_LATE_RUNS); do \
	        name=$$(echo $$run | sed 's/test=//; s/:seed=/-seed/; s/:.*//')-late$$seed; log=$(METAL_SIM_DIR)/late-$$name.log; \
	        $(METAL_SIM_RUN) $(METAL_LATE_SOURCES) $(METAL_SIM_BENCH) --top gemm_core_tb --seed $$seed \
	            +$$(echo $$run | sed 's/:/ +/g') $(METAL_CLK_ARG) > $$log 2>&1; \
	        status=$$?; \
	        last=$$(grep -v '^[[:space:]]*$$' $$log | grep -v '^late_sync ' | tail -n 1); \
	        counts=$$(grep -c '^late_sync .*: [0-9]* of [0-9]* changes resolved late' $$log); \
	        late=$$(sed -n 's/^late_sync .*: \([0-9]*\) of [0-9]* changes resolved late.*/\1/p' $$log | awk '{s += $$1} END {print s + 0}'); \
	        if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ "$$counts" -eq 4 ] && [ "$$late" -gt 0 ]; then \
	            echo "pass $$name ($$late late resolutions)"; \
	        else \
	            tail -n 12 $$log; echo "FAIL $$name (log $$log, $$counts counts, $$late late)"; failed=1; \
	        fi; \
	    done; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Every testbench run with the pass count preset near the end of its range
# ----------------------------------------------------------------------------
# tb/wrap/pass_count_preset.sv of the patched copy sets the pass count to
# each value of METAL_WRAP_PRESETS after each release of its reset, unless
# START is the release's first access. A run passes when the simulator exits
# 0, the last line of the bench is BENCH PASS, and the preset module reports
# at least one preset and one carry of the total across 0.
METAL_WRAP_PRESETS = 131064 131071

metal-wrap: metal-sim-tool
	@test -s $(METAL_SRC)/tb/wrap/pass_count_preset.sv || { echo "FAIL no pass count preset in the patched copy"; exit 1; }
	@failed=0; \
	for preset in $(METAL_WRAP_PRESETS); do \
	    for run in $(METAL_SIGNOFF_RUNS); do \
	        name=$$(echo $$run | sed 's/test=//; s/:seed=/-seed/; s/:.*//')-preset$$preset; log=$(METAL_SIM_DIR)/wrap-$$name.log; \
	        $(METAL_SIM_RUN) $(METAL_SIM_SOURCES) $(METAL_SIM_BENCH) $(METAL_SRC)/tb/wrap/pass_count_preset.sv \
	            --top gemm_core_tb +pass_preset=$$preset +$$(echo $$run | sed 's/:/ +/g') $(METAL_CLK_ARG) > $$log 2>&1; \
	        status=$$?; \
	        last=$$(grep -v '^[[:space:]]*$$' $$log | grep -v '^pass_wrap: ' | tail -n 1); \
	        report=$$(sed -n 's/^pass_wrap: \([0-9]*\) presets, total carried across 0 \([0-9]*\) times.*$$/\1 \2/p' $$log); \
	        presets=$${report% *}; carries=$${report#* }; \
	        if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ "$${presets:-0}" -gt 0 ] && [ "$${carries:-0}" -gt 0 ]; then \
	            echo "pass $$name ($$presets presets, $$carries carries)"; \
	        else \
	            tail -n 12 $$log; echo "FAIL $$name (log $$log, presets $${presets:-none}, carries $${carries:-none})"; failed=1; \
	        fi; \
	    done; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Control outputs known after reset, on the changed core's netlist
# ----------------------------------------------------------------------------
# The four-state bench on the routed netlist of release 1.4, with the cell
# models of its scan shift run, the routed tile's netlist and the SRAM
# models. On release 1.3's netlist, whose ID reads 0x0000020C, it must fail.
# The flop models take an unknown reset as inactive, so an unknown hresetn
# is no bad input here.
METAL_NETLIST_SOURCES = scripts/scan_cells.v scripts/core_scan_cells.v $(metal_dir)/scan/cells.v \
                        $(BUILD)/gemm_tile_1200_spare/6_final.v $(sort $(wildcard $(METAL_SRC)/tb/models/*.v))

.PHONY: metal-four-state-netlist metal-four-state-netlist-bad

define metal_netlist_four_state
	@test -s $(metal_dir)/scan/cells.v || { echo "FAIL no cell models $(metal_dir)/scan/cells.v (make metal-scan-shift)"; exit 1; }
	@test -s $(1) || { echo "FAIL no netlist $(1)"; exit 1; }
	@$(SIM) sim --threads $(SIM_THREADS) --cache $(METAL_SIM_DIR)/cache-netlist -nospecify \
	    --top four_state_tb $(METAL_SRC)/tb/four_state_tb.sv $(METAL_NETLIST_SOURCES) $(1) \
	    $(METAL_CLK_ARG) > $(2) 2>&1; \
	echo "exit $$?" >> $(2)
endef

metal-four-state-netlist: metal-sim-tool
	$(call metal_netlist_four_state,$(metal_dir)/6_final.v,$(METAL_SIM_DIR)/four-state-netlist.log)
	@log=$(METAL_SIM_DIR)/four-state-netlist.log; \
	last=$$(grep -v '^[[:space:]]*$$' $$log | grep -v '^exit ' | tail -n 1); \
	if grep -q '^exit 0$$' $$log && [ "$$last" = "BENCH PASS" ]; then \
	    echo "pass four-state on $(metal_dir)/6_final.v"; \
	else \
	    tail -n 12 $$log; echo "FAIL four-state on $(metal_dir)/6_final.v (log $$log)"; exit 1; \
	fi

metal-four-state-netlist-bad: metal-sim-tool
	$(call metal_netlist_four_state,$(BUILD)/gemm_core_1200_spare/6_final.v,$(METAL_SIM_DIR)/four-state-netlist-1.3.log)
	@log=$(METAL_SIM_DIR)/four-state-netlist-1.3.log; \
	if grep -q '^BENCH FAIL' $$log; then \
	    grep '^ERROR' $$log | head -n 3; echo "pass four-state on release 1.3's netlist failed, as it must"; \
	else \
	    tail -n 12 $$log; echo "FAIL four-state passed release 1.3's netlist"; exit 1; \
	fi
