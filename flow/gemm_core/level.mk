# ----------------------------------------------------------------------------
# level.mk  Top stages, tile views and the placed picture
# ----------------------------------------------------------------------------

LEVELS              += gemm_core

# The scan swap comes first, so that the floorplan counts the scan flops and
# the regions hold the flops that placement sees.
STAGES_gemm_core     = 2_1_scan 2_2_floorplan 2_3_pins 2_4_grid \
                       3_1_global 3_2_repair 3_3_detail
TARGETS_gemm_core = floorplan:2_4_grid global:3_1_global place:3_3_detail

FLOORPLAN_gemm_core  = 2_4_grid
CHECKED_gemm_core    = 3_1_global

.PHONY: tile-views gemm_core-image

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
# The tile's abstract and its SS, TT and FF timing views come from its placed
# database, one corner in each session.
gemm_core_run    = $(BUILD)/gemm_core$(tag)
gemm_core_views  = $(gemm_core_run)/tile_views
gemm_core_tile   = $(BUILD)/gemm_tile$(tag)/3_4_detail.odb
gemm_core_inputs = $(gemm_core_tile) flow/gemm_core/tile_views.tcl flow/common/platform.tcl \
                   flow/gemm_tile/settings.tcl constraints/gemm_tile.sdc

define gemm_core_tile_view
	@mkdir -p $(gemm_core_views)
	@echo "== gemm_tile views at $(1)"
	@env SETTINGS=flow/gemm_tile/settings.tcl RUN_DIR=$(gemm_core_views) CORNER=$(1) \
	    TILE_DB=$(gemm_core_tile) THREADS=$(THREADS) SIGNOFF_MODE=func \
	    $(PNR_RUN) flow/gemm_core/tile_views.tcl > $(gemm_core_views)/$(1).log 2>&1 \
	    || { tail -n 30 $(gemm_core_views)/$(1).log; exit 1; }
endef

$(gemm_core_views)/gemm_tile_ss.lib $(gemm_core_views)/gemm_tile.lef &: $(gemm_core_inputs)
	$(call gemm_core_tile_view,SS)

$(gemm_core_views)/gemm_tile_tt.lib: $(gemm_core_inputs)
	$(call gemm_core_tile_view,TT)

$(gemm_core_views)/gemm_tile_ff.lib: $(gemm_core_inputs)
	$(call gemm_core_tile_view,FF)

tile-views: $(gemm_core_views)/gemm_tile.lef $(gemm_core_views)/gemm_tile_ss.lib \
            $(gemm_core_views)/gemm_tile_tt.lib $(gemm_core_views)/gemm_tile_ff.lib

# Synthesis and every stage key read the views.
$(gemm_core_run)/1_synth.key: $(gemm_core_views)/gemm_tile.lef $(gemm_core_views)/gemm_tile_ss.lib

# ----------------------------------------------------------------------------
# Picture of the placed top
# ----------------------------------------------------------------------------
doc/images/gemm_core_placed.png: $(gemm_core_run)/3_3_detail.odb flow/gemm_core/image.tcl
	@mkdir -p $(@D)
	@env SETTINGS=flow/gemm_core/settings.tcl RUN_DIR=$(gemm_core_run) IMAGE_DEF=$(gemm_core_run)/3_3_detail.def \
	    IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/gemm_core/image.tcl > $(gemm_core_run)/image.log 2>&1 \
	    || { tail -n 30 $(gemm_core_run)/image.log; exit 1; }

gemm_core-image: doc/images/gemm_core_placed.png
