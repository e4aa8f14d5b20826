# ----------------------------------------------------------------------------
# level.mk  Tile stages and make targets
# ----------------------------------------------------------------------------

LEVELS              += gemm_tile

STAGES_gemm_tile     = 2_1_floorplan 2_2_scan 2_3_pins 2_4_grid \
                       3_1_global 3_2_repair 3_3_timing 3_4_detail \
                       4_1_chains 4_2_tree 5_1_groute 5_2_droute \
                       5_3_eco 6_1_fill
TARGETS_gemm_tile = floorplan:2_4_grid global:3_3_timing place:3_4_detail

# The grid takes the PE columns from the pin settings.
ARRAYS_gemm_tile_grid = design pins grid

# Checks run on the floorplan and on the database of global placement.
FLOORPLAN_gemm_tile  = 2_4_grid
CHECKED_gemm_tile    = 3_3_timing

# The chains and the tree place their new cells with the detail settings.
ARRAYS_gemm_tile_chains = design chains detail
ARRAYS_gemm_tile_tree   = design corners tree detail
ARRAYS_gemm_tile_groute = design corners groute
ARRAYS_gemm_tile_droute = design corners
ARRAYS_gemm_tile_eco    = design corners tree detail eco
ARRAYS_gemm_tile_fill   = design corners fill

.PHONY: gemm_tile-final gemm_tile-gds gemm_tile-views gemm_tile-image gemm_tile-netlist

# A grade of the tile builds these targets with gemm_tile_level set to its
# own level, whose run folder and settings they then take.
gemm_tile_level ?= gemm_tile
gemm_tile_run    = $(BUILD)/$(gemm_tile_level)$(tag)
gemm_tile_views  = $(gemm_tile_run)/views
gemm_tile_value  = $(shell printf '%s\n' 'source flow/$(gemm_tile_level)/settings.tcl' \
    'source flow/common/platform.tcl' 'puts [$(1)]' | tclsh)

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# The final stage is fill, unless the level names another (FINAL_LEVEL).
gemm_tile_final = $(or $(FINAL_$(gemm_tile_level)),6_1_fill)

$(gemm_tile_run)/6_final.odb $(gemm_tile_run)/6_final.def &: $(gemm_tile_run)/$(gemm_tile_final).odb
	@cp $(gemm_tile_run)/$(gemm_tile_final).def $(gemm_tile_run)/6_final.def
	@cp $(gemm_tile_run)/$(gemm_tile_final).odb $(gemm_tile_run)/6_final.odb

gemm_tile-final: $(gemm_tile_run)/6_final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The routed DEF is streamed with the platform's layer map, and each cell
# takes its layout from the kit's GDS of its flavour.
gemm_tile_lefs = $(call gemm_tile_value,concat $$platform(tech_lef) [platform_lefs $$design(flavours)])
gemm_tile_gds  = $(call gemm_tile_value,lmap vt $$design(flavours) \
    {string cat $$platform(dir)/gds/asap7sc7p5t_28_$$platform(suffix,$$vt)_220121a.gds})

$(gemm_tile_run)/6_final.gds: $(gemm_tile_run)/6_final.def flow/common/gds.py
	@echo "== gemm_tile GDS"
	@rm -f $@
	@klayout -zz -r flow/common/gds.py -rd design=gemm_tile -rd def_file=$< \
	    -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lefs="$(gemm_tile_lefs)" -rd cell_gds="$(gemm_tile_gds)" -rd out=$@ \
	    > $(gemm_tile_run)/6_final.gds.log 2>&1 \
	    || { tail -n 20 $(gemm_tile_run)/6_final.gds.log; exit 1; }
	@tail -n 1 $(gemm_tile_run)/6_final.gds.log

gemm_tile-gds: $(gemm_tile_run)/6_final.gds

# ----------------------------------------------------------------------------
# Netlist of the final database
# ----------------------------------------------------------------------------
$(gemm_tile_run)/6_final.v: $(gemm_tile_run)/6_final.odb flow/common/netlist.tcl
	@env STAGE_INPUT=$< NETLIST=$@ REMOVED_PORTS="" $(PNR_RUN) flow/common/netlist.tcl \
	    > $(gemm_tile_run)/6_final.v.log 2>&1 \
	    || { tail -n 20 $(gemm_tile_run)/6_final.v.log; exit 1; }

gemm_tile-netlist: $(gemm_tile_run)/6_final.v

# ----------------------------------------------------------------------------
# Parasitics of the routed tile
# ----------------------------------------------------------------------------
$(gemm_tile_run)/6_final.spef: $(gemm_tile_run)/6_final.def scripts/write_spef.tcl
	@echo "== gemm_tile parasitics"
	@env SETTINGS=flow/$(gemm_tile_level)/settings.tcl RUN_DIR=$(gemm_tile_run) CHECK_DEF=$< SPEF=$@ \
	    openroad -threads $(THREADS) -no_init -no_splash -exit scripts/write_spef.tcl \
	    > $(gemm_tile_run)/6_final.spef.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(gemm_tile_run)/6_final.spef.log; exit 1; }

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
# Abstract and SS, TT and FF timing views of the routed tile, one corner in
# each session.
gemm_tile_view_inputs = $(gemm_tile_run)/6_final.odb $(gemm_tile_run)/6_final.spef flow/gemm_tile/views.tcl \
                        flow/common/platform.tcl flow/$(gemm_tile_level)/settings.tcl constraints/gemm_tile.sdc \
                        $(PNR_VIEWS)

define gemm_tile_view
	@mkdir -p $(gemm_tile_views)
	@echo "== gemm_tile views at $(1)"
	@env SETTINGS=flow/$(gemm_tile_level)/settings.tcl RUN_DIR=$(gemm_tile_views) CORNER=$(1) \
	    TILE_DB=$(gemm_tile_run)/6_final.odb TILE_SPEF=$(gemm_tile_run)/6_final.spef \
	    VIEWS_SETTINGS=$(PNR_VIEWS) THREADS=$(THREADS) SIGNOFF_MODE=func \
	    $(PNR_RUN) flow/gemm_tile/views.tcl > $(gemm_tile_views)/$(1).log 2>&1 \
	    || { tail -n 30 $(gemm_tile_views)/$(1).log; exit 1; }
endef

$(gemm_tile_views)/gemm_tile_ss.lib $(gemm_tile_views)/gemm_tile.lef &: $(gemm_tile_view_inputs)
	$(call gemm_tile_view,SS)

$(gemm_tile_views)/gemm_tile_tt.lib: $(gemm_tile_view_inputs)
	$(call gemm_tile_view,TT)

$(gemm_tile_views)/gemm_tile_ff.lib: $(gemm_tile_view_inputs)
	$(call gemm_tile_view,FF)

gemm_tile-views: $(gemm_tile_views)/gemm_tile.lef $(gemm_tile_views)/gemm_tile_ss.lib \
                 $(gemm_tile_views)/gemm_tile_tt.lib $(gemm_tile_views)/gemm_tile_ff.lib

# ----------------------------------------------------------------------------
# Picture of the routed tile
# ----------------------------------------------------------------------------
doc/images/$(gemm_tile_level)_layout.png: $(gemm_tile_run)/6_final.def flow/gemm_tile/image.tcl
	@mkdir -p $(@D)
	@env SETTINGS=flow/$(gemm_tile_level)/settings.tcl IMAGE_DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/gemm_tile/image.tcl > $(gemm_tile_run)/image.log 2>&1 \
	    || { tail -n 30 $(gemm_tile_run)/image.log; exit 1; }

gemm_tile-image: doc/images/$(gemm_tile_level)_layout.png

# ----------------------------------------------------------------------------
# Scan shift of the final netlist
# ----------------------------------------------------------------------------
include tools/scan.mk
$(eval $(call scan_shift_rules,gemm_tile,$(gemm_tile_run)/6_final.v,$(gemm_tile_run)/4_1_chains.chains,\
    $(call gemm_tile_value,lmap vt $$design(flavours) {set platform(suffix,$$vt)})))
