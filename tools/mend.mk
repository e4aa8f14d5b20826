# ----------------------------------------------------------------------------
# mend.mk  Simulator runs of the release 1.6 patched copy
# ----------------------------------------------------------------------------

# Release 1.6's copy runs release 1.5's simulator targets with the run
# folder, patch list, bench files and runs set to its own: low_power_dir
# names the mended core's run folder, so the copy, the routed netlist and
# the cell models are its own, and the patch list adds the mend, so the copy
# that those targets make is the mended one.
MEND_SIM_DIR     ?= build/sim-mend
MEND_SIGNOFF_RUNS = $(BENCH_RUNS) test=progress test=host_late test=host_half
MEND_BENCH_RUNS   = $(MEND_SIGNOFF_RUNS) test=full_count:watchdog_us=5000
MEND_BENCH        = $(mend_src)/tb/ovp_model.sv $(mend_src)/tb/gemm_core_tb.sv $(mend_src)/tb/gemm_core_checks.sv \
                    $(mend_src)/tb/low_power_checks.sv $(mend_src)/tb/pass_strobe_check.sv

mend_sim_make = $(MAKE) --no-print-directory low_power_dir=$(mend_dir) low_power_patches="$(mend_patches)" LOW_POWER=$(MEND) \
                    LOW_POWER_SIM_DIR=$(MEND_SIM_DIR) LOW_POWER_SIM_BENCH="$(MEND_BENCH)" \
                    LOW_POWER_SIGNOFF_RUNS="$(MEND_SIGNOFF_RUNS)" LOW_POWER_BENCH_RUNS="$(MEND_BENCH_RUNS)" \
                    LOW_POWER_RESET_RUNS="$(RESET_RUNS) test=progress" gemm_tile_level=gemm_tile_1200_low_power

.PHONY: mend-bench-sim mend-random-start mend-four-state mend-late-sync mend-wrap mend-four-state-netlist mend-before

mend-bench-sim mend-random-start mend-four-state mend-late-sync mend-wrap mend-four-state-netlist: mend-%:
	@$(mend_sim_make) low-power-$*

# ----------------------------------------------------------------------------
# The bench patch's tests on release 1.5's RTL
# ----------------------------------------------------------------------------
# The mend's bench patch on release 1.5's copy, whose RTL is not mended.
# Each entry runs one test and passes only when the log holds the report it
# names: the late host must stall the first job of one pass and one row on
# the activation port, the alternate-cycle host on each port, and both host
# tests must see a ready fall with no transfer. A late host on the weight
# port alone ended its first job on release 1.5's RTL, so that case has no
# entry. The pass strobe check, compiled with the binary twin that release
# 1.5's crossing loads, must find the strobe moving more than one bit at
# the first pass.
MEND_BEFORE = late_act late_fall half_act half_wgt half_fall twin

before_test_late_act  = test=host_late:host_port=act:error_limit=100000
before_says_late_act  = \[host_late\] job 1 \(M 1, P 1\) stalled for [0-9]+ cycles: activation 0 of 1
before_test_late_fall = test=host_late
before_says_late_fall = \[host_late\] act_ready fell with no transfer
before_test_half_act  = test=host_half:host_port=act:error_limit=100000
before_says_half_act  = \[host_half\] job 1 \(M 1, P 1\) stalled for [0-9]+ cycles: activation 0 of 1
before_test_half_wgt  = test=host_half:host_port=wgt:error_limit=100000
before_says_half_wgt  = \[host_half\] job 1 \(M 1, P 1\) stalled for [0-9]+ cycles: activation 1 of 1, weight words 23 of 24
before_test_half_fall = test=host_half:host_port=wgt
before_says_half_fall = \[host_half\] wgt_ready fell with no transfer
before_test_twin      = test=passes
before_define_twin    = +define+PASS_BINARY_TWIN
before_says_twin      = u_pass_strobe_check: state loaded on the pass strobe moves in [2-9][0-9]* bits, from 000000000

define mend_before_run
name=$(1); log=$(MEND_SIM_DIR)/before-$(1).log; \
$(SIM) sim --threads $(SIM_THREADS) --cache $(MEND_SIM_DIR)/cache-before-$(1) $(before_define_$(1)) \
    -I $$copy/rtl $$(ls $$copy/rtl/*/*.v | sort) $$(ls $$copy/tb/models/*.v | sort) \
    $$copy/tb/ovp_model.sv $$copy/tb/gemm_core_tb.sv $$copy/tb/gemm_core_checks.sv $$copy/tb/low_power_checks.sv \
    $$copy/tb/pass_strobe_check.sv --top gemm_core_tb +$(subst :, +,$(before_test_$(1))) $(LOW_POWER_CLK_ARG) \
    > $$log 2>&1; \
said=$$(grep -m 1 -E -- '$(before_says_$(1))' $$log); \
if [ -n "$$said" ]; then \
    echo "pass before-$$name: $$said"; \
else \
    tail -n 12 $$log; echo "FAIL before-$$name: no report '$(before_says_$(1))' (log $$log)"; failed=1; \
fi;
endef

mend-before: low-power-sources
	@command -v $(SIM) >/dev/null || { echo "FAIL $(SIM) is not installed"; exit 1; }
	@mkdir -p $(MEND_SIM_DIR)
	@copy=$(MEND_SIM_DIR)/before; rm -rf $$copy; mkdir -p $$copy; \
	cp -r $(low_power_src)/rtl $(low_power_src)/tb $$copy/; \
	patch -s -p1 -d $$copy < eco/ready_count/tb.patch || { echo "FAIL the bench patch does not apply to release 1.5's copy"; exit 1; }; \
	failed=0; \
	$(foreach run,$(MEND_BEFORE),$(call mend_before_run,$(run))) \
	exit $$failed
