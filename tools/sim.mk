# ----------------------------------------------------------------------------
# sim.mk  Simulator runs of the testbench
# ----------------------------------------------------------------------------

SIM            = poppy
SIM_THREADS   ?= 2
SIM_DIR        = build/sim

SIM_SOURCES    = -I rtl $(sort $(wildcard rtl/*.v rtl/*/*.v)) $(sort $(wildcard tb/models/*.v))
# The checks bound inside the core's units run here only, because the
# sign-off bench may not reach inside the design.
SIM_BENCH      = tb/ovp_model.sv tb/gemm_core_tb.sv tb/gemm_core_checks.sv
SIM_RUN        = $(SIM) sim --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache

# Runs of the testbench, each with its plusargs joined by ':'. The clk period
# goes last, as in sign-off.
BENCH_RUNS     = test=workload test=random:seed=1 test=random:seed=2 test=random:seed=3 \
                 test=passes test=regs test=reset_compute test=reset_fabric test=reset_both \
                 test=reset_start test=reset_done
RESET_RUNS     = test=reset_compute test=reset_fabric test=reset_both test=reset_start \
                 test=reset_done
RANDOM_SEEDS   = 1 2 3
CLK_PERIOD_ARG = +period_ns=0.941

# A run passes when the simulator exits 0 and the last line it prints is
# BENCH PASS. Every run goes ahead, and the target fails at the end.
sim_judge = status=$$?; \
    last=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1); \
    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
        echo "pass $$name"; \
    else \
        tail -n 12 $$log; echo "FAIL $$name (log $$log)"; failed=1; \
    fi

.PHONY: sim-tool bench-sim random-start four-state four-state-x

sim-tool:
	@command -v $(SIM) >/dev/null || { echo "FAIL $(SIM) is not installed"; exit 1; }
	@mkdir -p $(SIM_DIR)

# ----------------------------------------------------------------------------
# Every testbench run in four states
# ----------------------------------------------------------------------------
bench-sim: sim-tool
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    name=$$(echo $$run | sed 's/test=//; s/:seed=/-seed/'); log=$(SIM_DIR)/bench-$$name.log; \
	    $(SIM_RUN) $(SIM_SOURCES) $(SIM_BENCH) --top gemm_core_tb \
	        +$$(echo $$run | sed 's/:/ +/g') $(CLK_PERIOD_ARG) > $$log 2>&1; \
	    $(sim_judge); \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Reset runs from a random start state of the core
# ----------------------------------------------------------------------------
random-start: sim-tool
	@failed=0; \
	for seed in $(RANDOM_SEEDS); do \
	    for run in $(RESET_RUNS); do \
	        name=$$(echo $$run | sed 's/test=//')-start$$seed; log=$(SIM_DIR)/random-$$name.log; \
	        $(SIM_RUN) $(SIM_SOURCES) $(SIM_BENCH) --top gemm_core_tb \
	            --two-state=random:$$seed --two-state-module gemm_core \
	            +$$(echo $$run | sed 's/:/ +/g') $(CLK_PERIOD_ARG) > $$log 2>&1; \
	        $(sim_judge); \
	    done; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Control outputs known after reset
# ----------------------------------------------------------------------------
four-state: sim-tool
	@failed=0; name=four-state; log=$(SIM_DIR)/four-state.log; \
	$(SIM_RUN) $(SIM_SOURCES) tb/four_state_tb.sv --top four_state_tb > $$log 2>&1; \
	$(sim_judge); \
	exit $$failed

# The same check with hresetn unknown during its reset must fail
four-state-x: sim-tool
	@log=$(SIM_DIR)/four-state-x.log; \
	$(SIM_RUN) $(SIM_SOURCES) tb/four_state_tb.sv --top four_state_tb +x_input=hresetn > $$log 2>&1; \
	if grep -q '^BENCH FAIL' $$log; then \
	    echo "pass four-state-x (the check failed as it must)"; \
	else \
	    tail -n 12 $$log; echo "FAIL four-state-x: an unknown hresetn went unreported"; exit 1; \
	fi
