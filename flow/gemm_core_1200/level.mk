# ----------------------------------------------------------------------------
# level.mk  Core of the 1200 MHz grade
# ----------------------------------------------------------------------------

# The grade runs the core's stages and scripts with its own settings, in its
# own run folder, on the views of the grade's tile and release 1.1's RTL.
LEVELS                     += gemm_core_1200
BASE_gemm_core_1200         = gemm_core
PATHS_gemm_core_1200        = 3_3_detail


# ----------------------------------------------------------------------------
# Grade targets
# ----------------------------------------------------------------------------
# make grade-TARGET runs a target of the tile and core rules, the own checks
# and the views (gemm_tile-gds, own-checks, views and the like) on the
# grade's levels, with the checks and views in folders of their own.
grade_make = $(MAKE) --no-print-directory gemm_tile_level=gemm_tile_1200 gemm_core_level=gemm_core_1200 \
                 CHECKS=$(BUILD)/checks-1.2 HANDOFF=$(BUILD)/views-1.2

grade-%: FORCE
	@$(grade_make) $*

# The grade core's synthesis reads the grade tile's views and release 1.1's
# patched RTL. Where the core rules serve another core, the views come from
# a run of them on the grade's levels.
$(BUILD)/gemm_core_1200/1_synth.key: progress-sources
ifneq ($(gemm_core_level),gemm_core_1200)
$(BUILD)/gemm_core_1200/1_synth.key: grade-tile-views
endif

# Release 1.1's bench runs, with the checks inside the units, at the
# grade's period
.PHONY: gemm_core_1200-sim
gemm_core_1200-sim:
	@$(MAKE) --no-print-directory progress-bench-sim progress-random-start progress-late-sync progress-wrap \
	    CLK_PERIOD_ARG=+period_ns=0.833 PROGRESS_SIM_DIR=$(BUILD)/sim-1.2
