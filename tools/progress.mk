# ----------------------------------------------------------------------------
# progress.mk  Simulator runs of the release 1.1 patched copy
# ----------------------------------------------------------------------------

PROGRESS_SRC      = $(progress_src)
PROGRESS_SIM_DIR ?= build/sim-progress

# The patched copy is made by progress-sources first, so its files are
# listed when a recipe runs, not when this file is read.
PROGRESS_SIM_SOURCES = -I $(PROGRESS_SRC)/rtl $(sort $(wildcard $(PROGRESS_SRC)/rtl/*.v $(PROGRESS_SRC)/rtl/*/*.v)) \
                       $(sort $(wildcard $(PROGRESS_SRC)/tb/models/*.v))
PROGRESS_SIM_BENCH   = $(PROGRESS_SRC)/tb/ovp_model.sv $(PROGRESS_SRC)/tb/gemm_core_tb.sv \
                       $(PROGRESS_SRC)/tb/gemm_core_checks.sv
PROGRESS_SIM_RUN     = $(SIM) sim --threads $(SIM_THREADS) --cache $(PROGRESS_SIM_DIR)/cache

# The sign-off runs and one job of 65,536 passes, which takes about four
# minutes here and is too long for sign-off
PROGRESS_BENCH_RUNS  = $(BENCH_RUNS) test=progress test=full_count:watchdog_us=5000
PROGRESS_RESET_RUNS  = $(RESET_RUNS) test=progress

.PHONY: progress-sim-tool progress-bench-sim progress-random-start progress-four-state \
        progress-four-state-x

progress-sim-tool: progress-sources
	@command -v $(SIM) >/dev/null || { echo "FAIL $(SIM) is not installed"; exit 1; }
	@mkdir -p $(PROGRESS_SIM_DIR)

# ----------------------------------------------------------------------------
# Every testbench run in four states
# ----------------------------------------------------------------------------
progress-bench-sim: progress-sim-tool
	@failed=0; \
	for run in $(PROGRESS_BENCH_RUNS); do \
	    name=$$(echo $$run | sed 's/test=//; s/:seed=/-seed/; s/:.*//'); log=$(PROGRESS_SIM_DIR)/bench-$$name.log; \
	    $(PROGRESS_SIM_RUN) $(PROGRESS_SIM_SOURCES) $(PROGRESS_SIM_BENCH) --top gemm_core_tb \
	        +$$(echo $$run | sed 's/:/ +/g') $(CLK_PERIOD_ARG) > $$log 2>&1; \
	    $(sim_judge); \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Reset runs from a random start state of the core
# ----------------------------------------------------------------------------
progress-random-start: progress-sim-tool
	@failed=0; \
	for seed in $(RANDOM_SEEDS); do \
	    for run in $(PROGRESS_RESET_RUNS); do \
	        name=$$(echo $$run | sed 's/test=//')-start$$seed; log=$(PROGRESS_SIM_DIR)/random-$$name.log; \
	        $(PROGRESS_SIM_RUN) $(PROGRESS_SIM_SOURCES) $(PROGRESS_SIM_BENCH) --top gemm_core_tb \
	            --two-state=random:$$seed --two-state-module gemm_core \
	            +$$(echo $$run | sed 's/:/ +/g') $(CLK_PERIOD_ARG) > $$log 2>&1; \
	        $(sim_judge); \
	    done; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Control outputs and PROGRESS known after reset
# ----------------------------------------------------------------------------
progress-four-state: progress-sim-tool
	@failed=0; name=four-state; log=$(PROGRESS_SIM_DIR)/four-state.log; \
	$(PROGRESS_SIM_RUN) $(PROGRESS_SIM_SOURCES) $(PROGRESS_SRC)/tb/four_state_tb.sv --top four_state_tb > $$log 2>&1; \
	$(sim_judge); \
	exit $$failed

# The same check with hresetn unknown during its reset must fail
progress-four-state-x: progress-sim-tool
	@log=$(PROGRESS_SIM_DIR)/four-state-x.log; \
	$(PROGRESS_SIM_RUN) $(PROGRESS_SIM_SOURCES) $(PROGRESS_SRC)/tb/four_state_tb.sv --top four_state_tb +x_input=hresetn > $$log 2>&1; \
	if grep -q '^BENCH FAIL' $$log; then \
	    echo "pass four-state-x (the check failed as it must)"; \
	else \
	    tail -n 12 $$log; echo "FAIL four-state-x: an unknown hresetn went unreported"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Every testbench run with synchronizers that may resolve late
# ----------------------------------------------------------------------------
# The model tb/late_sync/sync_2ff.sv of the patched copy stands in for the
# synchronizer, and each first stage that samples a change settles to the
# old value at half of them. test=progress keeps the START request's
# synchronizer on time, since its compute reset sweep places the edge that
# writes pass 0 from the START latency of an earlier job. A run passes when
# the simulator exits 0, the last line of the bench is BENCH PASS, the four
# synchronizers each print their count, and at least one change resolved
# late.
LATE_SYNC_SEEDS   = 1 2
LATE_SYNC_RUNS    = $(BENCH_RUNS) test=progress:late_sync_skip=u_request_sync
LATE_SYNC_SOURCES = -I $(PROGRESS_SRC)/rtl \
                    $(sort $(filter-out %/lib/sync_2ff.v,$(wildcard $(PROGRESS_SRC)/rtl/*.v $(PROGRESS_SRC)/rtl/*/*.v))) \
                    $(sort $(wildcard $(PROGRESS_SRC)/tb/models/*.v)) $(PROGRESS_SRC)/tb/late_sync/sync_2ff.sv

.PHONY: progress-late-sync

progress-late-sync: progress-sim-tool
	@test -s $(PROGRESS_SRC)/tb/late_sync/sync_2ff.sv || { echo "FAIL no late synchronizer model in the patched copy"; exit 1; }
	@failed=0; \
	for seed in $(LATE_SYNC_SEEDS); do \
	    for run in $(LATE_SYNC_RUNS); do \
	        name=$$(echo $$run | sed 's/test=//; s/:seed=/-seed/; s/:.*//')-late$$seed; log=$(PROGRESS_SIM_DIR)/late-$$name.log; \
	        $(PROGRESS_SIM_RUN) $(LATE_SYNC_SOURCES) $(PROGRESS_SIM_BENCH) --top gemm_core_tb --seed $$seed \
	            +$$(echo $$run | sed 's/:/ +/g') $(CLK_PERIOD_ARG) > $$log 2>&1; \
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
# each value of WRAP_PRESETS after each release of its reset, so that the
# total crosses 0 during the runs' jobs. A run passes when the simulator
# exits 0, the last line of the bench is BENCH PASS, and the preset module
# reports at least one preset and one carry of the total across 0.
WRAP_PRESETS = 131064 131071

.PHONY: progress-wrap

progress-wrap: progress-sim-tool
	@test -s $(PROGRESS_SRC)/tb/wrap/pass_count_preset.sv || { echo "FAIL no pass count preset in the patched copy"; exit 1; }
	@failed=0; \
	for preset in $(WRAP_PRESETS); do \
	    for run in $(BENCH_RUNS) test=progress; do \
	        name=$$(echo $$run | sed 's/test=//; s/:seed=/-seed/; s/:.*//')-preset$$preset; log=$(PROGRESS_SIM_DIR)/wrap-$$name.log; \
	        $(PROGRESS_SIM_RUN) $(PROGRESS_SIM_SOURCES) $(PROGRESS_SIM_BENCH) $(PROGRESS_SRC)/tb/wrap/pass_count_preset.sv \
	            --top gemm_core_tb +pass_preset=$$preset +$$(echo $$run | sed 's/:/ +/g') $(CLK_PERIOD_ARG) > $$log 2>&1; \
	        status=$$?; \
	        last=$$(grep -v '^[[:space:]]*$$' $$log | grep -v '^pass_wrap: ' | tail -n 1); \
	        report=$$(sed -n 's/^pass_wrap: \([0-9]*\) presets, total carried across 0 \([0-9]*\) times$$/\1 \2/p' $$log); \
	        presets=$${report% *}; carries=$${report#* }; \
	        if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ "$${presets:-0}" -gt 0 ] && [ "$${carries:-0}" -gt 0 ]; then \
	            echo "pass $$name ($$presets presets, $$carries carries)"; \
	        else \
	            tail -n 12 $$log; echo "FAIL $$name (log $$log, presets $${presets:-none}, carries $${carries:-none})"; failed=1; \
	        fi; \
	    done; \
	done; \
	exit $$failed
