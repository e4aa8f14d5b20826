# ----------------------------------------------------------------------------
# metal_mend.mk  Simulator runs of the release 1.7 patched copy
# ----------------------------------------------------------------------------

# Release 1.7's copy runs release 1.4's simulator targets with the run
# folder, patch list, bench files and runs set to its own: metal_dir names
# the changed core's run folder, so the copy, the routed netlist and the
# cell models are its own, and the patch list adds the mend, so the copy
# that those targets make is the mended one.
METAL_MEND_SIM_DIR     ?= build/sim-metal-mend
METAL_MEND_SIGNOFF_RUNS = $(BENCH_RUNS) test=progress test=host_late test=host_half
METAL_MEND_BENCH_RUNS   = $(METAL_MEND_SIGNOFF_RUNS) test=full_count:watchdog_us=5000
METAL_MEND_BENCH        = $(metal_mend_src)/tb/ovp_model.sv $(metal_mend_src)/tb/gemm_core_tb.sv \
                          $(metal_mend_src)/tb/gemm_core_checks.sv $(metal_mend_src)/tb/pass_strobe_check.sv

metal_mend_sim_make = $(MAKE) --no-print-directory metal_dir=$(metal_mend_dir) metal_patches="$(metal_mend_patches)" \
                          METAL=$(METAL_MEND) METAL_SIM_DIR=$(METAL_MEND_SIM_DIR) METAL_SIM_BENCH="$(METAL_MEND_BENCH)" \
                          METAL_SIGNOFF_RUNS="$(METAL_MEND_SIGNOFF_RUNS)" METAL_BENCH_RUNS="$(METAL_MEND_BENCH_RUNS)" \
                          gemm_tile_level=gemm_tile_1200_spare gemm_core_level=gemm_core_1200_spare

.PHONY: metal-mend-bench-sim metal-mend-random-start metal-mend-four-state metal-mend-late-sync metal-mend-wrap \
        metal-mend-four-state-netlist metal-mend-before metal-mend-sim

metal-mend-bench-sim metal-mend-random-start metal-mend-four-state metal-mend-late-sync metal-mend-wrap \
metal-mend-four-state-netlist: metal-mend-%:
	@$(metal_mend_sim_make) metal-$*

# ----------------------------------------------------------------------------
# The host tests and the pass strobe check on release 1.4's RTL
# ----------------------------------------------------------------------------
# Release 1.6's bench patch on release 1.4's copy, whose RTL is not mended.
# Each entry runs one test and passes only when the log holds the report it
# names, as for release 1.6 on release 1.5's copy: the late host stalls the
# first job on the activation port, the alternate-cycle host on each port,
# both see a ready fall with no transfer, and the pass strobe check,
# compiled with the binary twin that release 1.4's crossing loads on the
# strobe, finds the strobe's state moving more than one bit.
METAL_MEND_BEFORE = late_act late_fall half_act half_wgt half_fall twin

define metal_mend_before_run
name=$(1); log=$(METAL_MEND_SIM_DIR)/before-$(1).log; \
$(SIM) sim --threads $(SIM_THREADS) --cache $(METAL_MEND_SIM_DIR)/cache-before-$(1) $(before_define_$(1)) \
    -I $$copy/rtl $$(ls $$copy/rtl/*/*.v | sort) $$(ls $$copy/tb/models/*.v | sort) \
    $$copy/tb/ovp_model.sv $$copy/tb/gemm_core_tb.sv $$copy/tb/gemm_core_checks.sv \
    $$copy/tb/pass_strobe_check.sv --top gemm_core_tb +$(subst :, +,$(before_test_$(1))) $(METAL_CLK_ARG) \
    > $$log 2>&1; \
said=$$(grep -m 1 -E -- '$(before_says_$(1))' $$log); \
if [ -n "$$said" ]; then \
    echo "pass before-$$name: $$said"; \
else \
    tail -n 12 $$log; echo "FAIL before-$$name: no report '$(before_says_$(1))' (log $$log)"; failed=1; \
fi;
endef

metal-mend-before: metal-sources
	@command -v $(SIM) >/dev/null || { echo "FAIL $(SIM) is not installed"; exit 1; }
	@mkdir -p $(METAL_MEND_SIM_DIR)
	@copy=$(METAL_MEND_SIM_DIR)/before; rm -rf $$copy; mkdir -p $$copy; \
	cp -r $(metal_src)/rtl $(metal_src)/tb $$copy/; \
	patch -s -p1 -d $$copy < eco/ready_count/tb.patch || { echo "FAIL the bench patch does not apply to release 1.4's copy"; exit 1; }; \
	failed=0; \
	$(foreach run,$(METAL_MEND_BEFORE),$(call metal_mend_before_run,$(run))) \
	exit $$failed

# ----------------------------------------------------------------------------
# Simulator runs of release 1.7
# ----------------------------------------------------------------------------
# Release 1.4's runs on the mended copy, the new host tests, the bench
# patch's checks on release 1.4's RTL, where they must fail, and the
# four-state check on the changed netlist.
metal-mend-sim:
	@status=0; \
	for target in metal-mend-bench-sim metal-mend-random-start metal-mend-four-state metal-mend-late-sync \
	              metal-mend-wrap metal-mend-before metal-mend-four-state-netlist; do \
	    $(MAKE) --no-print-directory $$target || { status=1; echo "FAIL $$target"; }; \
	done; \
	exit $$status
