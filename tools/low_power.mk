# ----------------------------------------------------------------------------
# low_power.mk  Simulator runs of the power-recovery copy
# ----------------------------------------------------------------------------

LOW_POWER_SRC       = $(low_power_src)
LOW_POWER_SIM_DIR  ?= build/sim-low-power
LOW_POWER_CLK_ARG   = +period_ns=0.833

# The patched copy is made by low-power-sources first, so its files are
# listed when a recipe runs, not when this file is read.
LOW_POWER_SIM_SOURCES = -I $(LOW_POWER_SRC)/rtl \
                        $(sort $(wildcard $(LOW_POWER_SRC)/rtl/*.v $(LOW_POWER_SRC)/rtl/*/*.v)) \
                        $(sort $(wildcard $(LOW_POWER_SRC)/tb/models/*.v))
LOW_POWER_SIM_BENCH   = $(LOW_POWER_SRC)/tb/ovp_model.sv $(LOW_POWER_SRC)/tb/gemm_core_tb.sv \
                        $(LOW_POWER_SRC)/tb/gemm_core_checks.sv $(LOW_POWER_SRC)/tb/low_power_checks.sv
LOW_POWER_SIM_RUN     = $(SIM) sim --threads $(SIM_THREADS) --cache $(LOW_POWER_SIM_DIR)/cache

LOW_POWER_SIGNOFF_RUNS = $(BENCH_RUNS) test=progress
LOW_POWER_BENCH_RUNS   = $(LOW_POWER_SIGNOFF_RUNS) test=full_count:watchdog_us=5000
LOW_POWER_RESET_RUNS   = $(RESET_RUNS) test=progress

.PHONY: low-power-sim-tool low-power-bench-sim low-power-random-start low-power-four-state \
        low-power-four-state-x low-power-late-sync low-power-wrap low-power-checks-bad

low-power-sim-tool: low-power-sources
	@command -v $(SIM) >/dev/null || { echo "FAIL $(SIM) is not installed"; exit 1; }
	@test -s $(LOW_POWER_SRC)/tb/low_power_checks.sv || { echo "FAIL no low_power_checks.sv in the patched copy"; exit 1; }
	@mkdir -p $(LOW_POWER_SIM_DIR)

# ----------------------------------------------------------------------------
# Every testbench run in four states
# ----------------------------------------------------------------------------
low-power-bench-sim: low-power-sim-tool
	@failed=0; \
	for run in $(LOW_POWER_BENCH_RUNS); do \
	    name=$$(echo $$run | sed 's/test=//; s/:seed=/-seed/; s/:.*//'); log=$(LOW_POWER_SIM_DIR)/bench-$$name.log; \
	    $(LOW_POWER_SIM_RUN) $(LOW_POWER_SIM_SOURCES) $(LOW_POWER_SIM_BENCH) --top gemm_core_tb \
	        +$$(echo $$run | sed 's/:/ +/g') $(LOW_POWER_CLK_ARG) > $$log 2>&1; \
	    $(sim_judge); \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Reset runs from a random start state of the core
# ----------------------------------------------------------------------------
low-power-random-start: low-power-sim-tool
	@failed=0; \
	for seed in $(RANDOM_SEEDS); do \
	    for run in $(LOW_POWER_RESET_RUNS); do \
	        name=$$(echo $$run | sed 's/test=//')-start$$seed; log=$(LOW_POWER_SIM_DIR)/random-$$name.log; \
	        $(LOW_POWER_SIM_RUN) $(LOW_POWER_SIM_SOURCES) $(LOW_POWER_SIM_BENCH) --top gemm_core_tb \
	            --two-state=random:$$seed --two-state-module gemm_core \
	            +$$(echo $$run | sed 's/:/ +/g') $(LOW_POWER_CLK_ARG) > $$log 2>&1; \
	        $(sim_judge); \
	    done; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Control outputs, PROGRESS and STATUS known after reset
# ----------------------------------------------------------------------------
# The four-state bench has no error count of its own for the bound checks,
# so it runs without them.
low-power-four-state: low-power-sim-tool
	@failed=0; name=four-state; log=$(LOW_POWER_SIM_DIR)/four-state.log; \
	$(LOW_POWER_SIM_RUN) $(LOW_POWER_SIM_SOURCES) $(LOW_POWER_SRC)/tb/four_state_tb.sv --top four_state_tb \
	    $(LOW_POWER_CLK_ARG) > $$log 2>&1; \
	$(sim_judge); \
	exit $$failed

# The same check with hresetn unknown during its reset must fail
low-power-four-state-x: low-power-sim-tool
	@log=$(LOW_POWER_SIM_DIR)/four-state-x.log; \
	$(LOW_POWER_SIM_RUN) $(LOW_POWER_SIM_SOURCES) $(LOW_POWER_SRC)/tb/four_state_tb.sv --top four_state_tb \
	    +x_input=hresetn $(LOW_POWER_CLK_ARG) > $$log 2>&1; \
	if grep -q '^BENCH FAIL' $$log; then \
	    echo "pass four-state-x (the check failed as it must)"; \
	else \
	    tail -n 12 $$log; echo "FAIL four-state-x: an unknown hresetn went unreported"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Every testbench run with synchronizers that may resolve late
# ----------------------------------------------------------------------------
# As in release 1.4's runs, all four synchronizers may resolve late. A run
# passes when the simulator exits 0, the last line of the bench is BENCH
# PASS, the four synchronizers each print their count, and at least one
# change resolved late.
LOW_POWER_LATE_SEEDS   = 1 2
LOW_POWER_LATE_SOURCES = -I $(LOW_POWER_SRC)/rtl \
                         $(sort $(filter-out %/lib/sync_2ff.v,$(wildcard $(LOW_POWER_SRC)/rtl/*.v $(LOW_POWER_SRC)/rtl/*/*.v))) \
                         $(sort $(wildcard $(LOW_POWER_SRC)/tb/models/*.v)) $(LOW_POWER_SRC)/tb/late_sync/sync_2ff.sv

low-power-late-sync: low-power-sim-tool
	@test -s $(LOW_POWER_SRC)/tb/late_sync/sync_2ff.sv || { echo "FAIL no late synchronizer model in the patched copy"; exit 1; }
	@failed=0; \
	for seed in $(LOW_POWER_LATE_SEEDS); do \
	    for run in $(LOW_POWER_SIGNOFF_RUNS); do \
	        name=$$(echo $$run | sed 's/test=//; s/:seed=/-seed/; s/:.*//')-late$$seed; log=$(LOW_POWER_SIM_DIR)/late-$$name.log; \
	        $(LOW_POWER_SIM_RUN) $(LOW_POWER_LATE_SOURCES) $(LOW_POWER_SIM_BENCH) --top gemm_core_tb --seed $$seed \
	            +$$(echo $$run | sed 's/:/ +/g') $(LOW_POWER_CLK_ARG) > $$log 2>&1; \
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
# A run passes when the simulator exits 0, the last line of the bench is
# BENCH PASS, and the preset module reports at least one preset and one
# carry of the total across 0.
LOW_POWER_WRAP_PRESETS = 131064 131071

low-power-wrap: low-power-sim-tool
	@test -s $(LOW_POWER_SRC)/tb/wrap/pass_count_preset.sv || { echo "FAIL no pass count preset in the patched copy"; exit 1; }
	@failed=0; \
	for preset in $(LOW_POWER_WRAP_PRESETS); do \
	    for run in $(LOW_POWER_SIGNOFF_RUNS); do \
	        name=$$(echo $$run | sed 's/test=//; s/:seed=/-seed/; s/:.*//')-preset$$preset; log=$(LOW_POWER_SIM_DIR)/wrap-$$name.log; \
	        $(LOW_POWER_SIM_RUN) $(LOW_POWER_SIM_SOURCES) $(LOW_POWER_SIM_BENCH) $(LOW_POWER_SRC)/tb/wrap/pass_count_preset.sv \
	            --top gemm_core_tb +pass_preset=$$preset +$$(echo $$run | sed 's/:/ +/g') $(LOW_POWER_CLK_ARG) > $$log 2>&1; \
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
# Each check of the power measures on a broken copy
# ----------------------------------------------------------------------------
# Every entry breaks one file of a scratch copy with a sed edit and runs one
# test. It passes only when the log holds the report of the check it names.
# An edit that changes nothing fails the entry.
LOW_POWER_BAD = macro_idle macro_access north skid0 skid1 output word held shift

# SRAM macro clocks
bad_file_macro_idle       = rtl/lib/sram_256x128.v
bad_edit_macro_idle       = s/\.enable      (chip_enable),/.enable      (reset_n),/
bad_says_macro_idle       = u_macro_clock_check: macro clock rose in a cycle with chip_enable low
bad_file_macro_access     = rtl/lib/sram_256x64.v
bad_edit_macro_access     = s/\.enable      (chip_enable),/.enable      (write_en),/
bad_says_macro_access     = u_macro_clock_check: access cycle gave 0 macro clock edges

# tile north register
bad_file_north            = rtl/tile/gemm_tile.v
bad_edit_north            = /North input register/,/north_sum <= psum_in/ s/posedge pipe_clk/posedge swap_clk[0]/
bad_says_north            = u_north_register_check: north_sum did not take psum_in

# result path and weight loader
bad_file_skid0            = rtl/core/result_read_path.v
bad_edit_skid0            = s/\.enable      (fetch_valid & ~write_slot),/.enable      (fetch_valid),/
bad_says_skid0            = u_skid_(data|last)0_check: register changed with its load enable low
bad_test_skid0            = test=random:seed=1
bad_file_skid1            = rtl/core/result_read_path.v
bad_edit_skid1            = s/\.enable      (fetch_valid & write_slot),/.enable      (fetch_valid),/
bad_says_skid1            = u_skid_(data|last)1_check: register changed with its load enable low
bad_file_output           = rtl/core/result_read_path.v
bad_edit_output           = s/\.enable      (load),/.enable      (res_ready),/
bad_says_output           = u_res_(data|last)_check: register did not load with its load enable set
bad_test_output           = test=random:seed=1
bad_file_word             = rtl/core/weight_loader.v
bad_edit_word             = s/\.enable      (fetch_valid),/.enable      (fetch_valid | word_valid),/
bad_says_word             = u_word_check: register changed with its load enable low
bad_file_held             = rtl/core/weight_loader.v
bad_edit_held             = s/\.enable      (word_valid),/.enable      (word_valid \& emit),/
bad_says_held             = u_held_check: register did not load with its load enable set
bad_file_shift            = rtl/core/weight_loader.v
bad_edit_shift            = s/\.enable      (word_valid & emit),/.enable      (word_valid),/
bad_says_shift            = u_shift_check: register changed with its load enable low

LOW_POWER_BAD_TEST = test=workload

define low_power_bad_run
name=$(1); copy=$(LOW_POWER_SIM_DIR)/bad/$(1); log=$(LOW_POWER_SIM_DIR)/bad-$(1).log; \
rm -rf $$copy; mkdir -p $$copy; cp -r $(LOW_POWER_SRC)/rtl $(LOW_POWER_SRC)/tb $$copy/; \
sed -i -e '$(bad_edit_$(1))' $$copy/$(bad_file_$(1)); \
if cmp -s $(LOW_POWER_SRC)/$(bad_file_$(1)) $$copy/$(bad_file_$(1)); then \
    echo "FAIL $$name: the edit left $(bad_file_$(1)) unchanged"; failed=1; \
else \
    $(LOW_POWER_SIM_RUN) -I $$copy/rtl $$(ls $$copy/rtl/*.v $$copy/rtl/*/*.v 2>/dev/null | sort) \
        $$(ls $$copy/tb/models/*.v | sort) $$copy/tb/ovp_model.sv $$copy/tb/gemm_core_tb.sv \
        $$copy/tb/gemm_core_checks.sv $$copy/tb/low_power_checks.sv --top gemm_core_tb \
        +$(subst :, +,$(or $(bad_test_$(1)),$(LOW_POWER_BAD_TEST))) $(LOW_POWER_CLK_ARG) > $$log 2>&1; \
    said=$$(grep -m 1 -E -- '$(bad_says_$(1))' $$log); \
    if [ -n "$$said" ]; then \
        echo "pass $$name: $$said"; \
    else \
        tail -n 12 $$log; echo "FAIL $$name: no report '$(bad_says_$(1))' (log $$log)"; failed=1; \
    fi; \
fi;
endef

low-power-checks-bad: low-power-sim-tool
	@failed=0; \
	$(foreach bad,$(LOW_POWER_BAD),$(call low_power_bad_run,$(bad))) \
	exit $$failed

# ----------------------------------------------------------------------------
# Control outputs known after reset, on the routed core's netlist
# ----------------------------------------------------------------------------
# The four-state bench on the routed netlists of the power-recovery core and
# tile, with the cell models of the core's scan shift run and the SRAM
# models. On release 1.3's netlist, whose ID reads 0x0000020C, it must fail.
LOW_POWER_NETLIST_SOURCES = scripts/scan_cells.v scripts/core_scan_cells.v $(low_power_dir)/scan/cells.v \
                            $(BUILD)/gemm_tile_1200_low_power/6_final.v \
                            $(sort $(wildcard $(LOW_POWER_SRC)/tb/models/*.v))

.PHONY: low-power-four-state-netlist low-power-four-state-netlist-bad

define low_power_netlist_four_state
	@test -s $(low_power_dir)/scan/cells.v || { echo "FAIL no cell models $(low_power_dir)/scan/cells.v (make low-power-gemm_core-scan-shift)"; exit 1; }
	@test -s $(1) || { echo "FAIL no netlist $(1)"; exit 1; }
	@$(SIM) sim --threads $(SIM_THREADS) --cache $(LOW_POWER_SIM_DIR)/cache-netlist -nospecify \
	    --top four_state_tb $(LOW_POWER_SRC)/tb/four_state_tb.sv $(LOW_POWER_NETLIST_SOURCES) $(2) $(1) \
	    $(LOW_POWER_CLK_ARG) > $(3) 2>&1; \
	echo "exit $$?" >> $(3)
endef

low-power-four-state-netlist: low-power-sim-tool
	$(call low_power_netlist_four_state,$(low_power_dir)/6_final.v,,$(LOW_POWER_SIM_DIR)/four-state-netlist.log)
	@log=$(LOW_POWER_SIM_DIR)/four-state-netlist.log; \
	last=$$(grep -v '^[[:space:]]*$$' $$log | grep -v '^exit ' | tail -n 1); \
	if grep -q '^exit 0$$' $$log && [ "$$last" = "BENCH PASS" ]; then \
	    echo "pass four-state on $(low_power_dir)/6_final.v"; \
	else \
	    tail -n 12 $$log; echo "FAIL four-state on $(low_power_dir)/6_final.v (log $$log)"; exit 1; \
	fi

# Release 1.3's core with its own tile in place of the power-recovery tile
low-power-four-state-netlist-bad: low-power-sim-tool
	@mkdir -p $(LOW_POWER_SIM_DIR)/bad-netlist
	@test -s $(BUILD)/gemm_tile_1200_spare/6_final.v || { echo "FAIL no $(BUILD)/gemm_tile_1200_spare/6_final.v"; exit 1; }
	@test -s $(BUILD)/gemm_core_1200_spare/6_final.v || { echo "FAIL no $(BUILD)/gemm_core_1200_spare/6_final.v"; exit 1; }
	@$(SIM) sim --threads $(SIM_THREADS) --cache $(LOW_POWER_SIM_DIR)/cache-netlist-bad -nospecify \
	    --top four_state_tb $(LOW_POWER_SRC)/tb/four_state_tb.sv scripts/scan_cells.v scripts/core_scan_cells.v \
	    $(low_power_dir)/scan/cells.v $(BUILD)/gemm_tile_1200_spare/6_final.v \
	    $(sort $(wildcard $(LOW_POWER_SRC)/tb/models/*.v)) $(BUILD)/gemm_core_1200_spare/6_final.v \
	    $(LOW_POWER_CLK_ARG) > $(LOW_POWER_SIM_DIR)/four-state-netlist-1.3.log 2>&1; \
	log=$(LOW_POWER_SIM_DIR)/four-state-netlist-1.3.log; \
	if grep -q '^BENCH FAIL' $$log; then \
	    grep '^ERROR' $$log | head -n 3; echo "pass four-state on release 1.3's netlist failed, as it must"; \
	else \
	    tail -n 12 $$log; echo "FAIL four-state passed release 1.3's netlist"; exit 1; \
	fi
