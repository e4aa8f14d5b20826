# ----------------------------------------------------------------------------
# reset_views.mk  Trial core views with the reset ports' bound kept
# ----------------------------------------------------------------------------

# The trial writes the core's timing views of release 1.4 again from the
# views' own inputs, with the reset arcs taken from ideal clocks, into a
# folder of its own, and compares both reset ports with the core's own
# timing at each corner. The released views are only read.
RESET_VIEWS_DIR      ?= $(BUILD)/reset-views
RESET_VIEWS_FROM     ?= $(BUILD)/views-1.4
RESET_VIEWS_SETTINGS ?= flow/gemm_core_1200_metal/settings.tcl
RESET_VIEWS_DB       ?= $(BUILD)/gemm_core_1200_metal/6_final.odb
RESET_VIEWS_CORNERS   = SS TT FF

reset_views_core = $(RESET_VIEWS_DIR)/gemm_core
reset_views_work = $(RESET_VIEWS_DIR)/work
reset_views_sta  = sta -threads $(THREADS) -no_splash -exit

.PHONY: reset-views-trial

# ----------------------------------------------------------------------------
# Trial views and their comparison
# ----------------------------------------------------------------------------
# The netlist, parasitics and tile views are the released hand-off's, linked
# so that the project's view check reads the trial folder as a hand-off.
reset-views-trial:
	@for file in $(RESET_VIEWS_DB) $(RESET_VIEWS_FROM)/gemm_core/gemm_core.v $(RESET_VIEWS_FROM)/gemm_core/gemm_core.spef; do \
	    test -s $$file || { echo "FAIL no $$file"; exit 1; }; \
	done
	@mkdir -p $(reset_views_core) $(reset_views_work)
	@ln -sfn $(abspath $(RESET_VIEWS_FROM))/gemm_tile $(RESET_VIEWS_DIR)/gemm_tile
	@for file in gemm_core.v gemm_core.spef; do \
	    ln -sfn $(abspath $(RESET_VIEWS_FROM))/gemm_core/$$file $(reset_views_core)/$$file; \
	done
	@status=0; \
	for corner in $(RESET_VIEWS_CORNERS); do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    echo "== gemm_core trial view at $$corner"; \
	    env SETTINGS=$(RESET_VIEWS_SETTINGS) CORNER=$$corner CORE_DB=$(RESET_VIEWS_DB) \
	        CORE_SPEF=$(reset_views_core)/gemm_core.spef TILE_VIEWS=$(RESET_VIEWS_DIR)/gemm_tile \
	        VIEWS_SETTINGS=$(PNR_VIEWS) VIEWS_DIR=$(reset_views_core) WORK_DIR=$(reset_views_work) THREADS=$(THREADS) \
	        $(PNR_RUN) scripts/reset_view_trial.tcl > $(reset_views_work)/trial.$$corner.log 2>&1 \
	        || { status=1; tail -n 20 $(reset_views_work)/trial.$$corner.log; continue; }; \
	    if cmp -s $(reset_views_work)/gemm_core_$$lower.propagated.lib $(RESET_VIEWS_FROM)/gemm_core/gemm_core_$$lower.lib; then \
	        echo "trial at $$corner: the view with the tree equals the released view"; \
	    else \
	        echo "trial at $$corner: the view with the tree differs from the released view"; \
	    fi; \
	    ports=$(reset_views_work)/liberty.$$corner.ports; \
	    rm -f $$ports; \
	    for side in own view; do \
	        env CORE_SETTINGS=$(RESET_VIEWS_SETTINGS) SIDE=$$side CORNER=$$corner VIEWS=$(RESET_VIEWS_DIR) \
	            PORTS=$$ports SCRATCH=$(reset_views_work) \
	            $(reset_views_sta) scripts/check_core_liberty.tcl > $(reset_views_work)/liberty.$$side.$$corner.log 2>&1 \
	            || status=1; \
	        grep -E '^(core|worst|FAIL|Error)' $(reset_views_work)/liberty.$$side.$$corner.log; \
	    done; \
	    env CORE_SETTINGS=$(RESET_VIEWS_SETTINGS) CORNER=$$corner VIEWS=$(RESET_VIEWS_DIR) \
	        $(reset_views_sta) scripts/reset_ports.tcl > $(reset_views_work)/reset.$$corner.log 2>&1 || status=1; \
	    env CORE_SETTINGS=$(RESET_VIEWS_SETTINGS) CORNER=$$corner VIEWS=$(RESET_VIEWS_DIR) PORTS=$$ports \
	        SCRATCH=$(reset_views_work) \
	        $(reset_views_sta) scripts/reset_view_check.tcl > $(reset_views_work)/reset_view.$$corner.log 2>&1 \
	        || status=1; \
	    grep -hE '^(reset|FAIL|Error)' $(reset_views_work)/reset.$$corner.log $(reset_views_work)/reset_view.$$corner.log; \
	done; \
	[ $$status = 0 ] && echo "reset-views-trial: no reset port read optimistic in $(RESET_VIEWS_DIR)" \
	    || echo "FAIL reset-views-trial"; \
	exit $$status
