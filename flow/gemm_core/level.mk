# ----------------------------------------------------------------------------
# level.mk  Top stages, tile views and the placed picture
# ----------------------------------------------------------------------------

LEVELS              += gemm_core

# The scan swap comes first, so that the floorplan counts the scan flops and
# the regions hold the flops that placement sees.
STAGES_gemm_core     = 2_1_scan 2_2_floorplan 2_3_pins 2_4_grid \
                       3_1_global 3_2_repair 3_3_detail \
                       4_1_chains 4_2_tree 5_1_groute 5_2_droute \
                       5_3_eco 6_1_fill
TARGETS_gemm_core = floorplan:2_4_grid global:3_1_global place:3_3_detail \
                    tree:4_2_tree route:5_2_droute

# The stages after placement place their new cells with the detail
# settings, and those after the tree repair with the tree settings.
ARRAYS_gemm_core_chains = design chains detail
ARRAYS_gemm_core_tree   = design corners tree detail
ARRAYS_gemm_core_groute = design corners tree groute detail
ARRAYS_gemm_core_droute = design corners tree
ARRAYS_gemm_core_eco    = design corners tree detail eco
ARRAYS_gemm_core_fill   = design corners tree fill

# The placed targets are held on the legal placement: global placement may
# leave a cell overlapping the keep-out's hard blockage, which legalization
# then moves out.
FLOORPLAN_gemm_core  = 2_4_grid
CHECKED_gemm_core    = 3_3_detail

.PHONY: tile-views gemm_core-image gemm_core-final gemm_core-gds gemm_core-netlist gemm_core-layout-image

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
# The top reads the tile's abstract and its SS, TT and FF timing views from
# its own run folder. Once the tile is routed they are copies of the routed
# tile's views (TILE_VIEWS=routed), else they come from the tile's placed
# database, one corner in each session (TILE_VIEWS=placed), as in CI.
# A grade of the core builds these targets with gemm_core_level and
# gemm_tile_level set to its own levels, whose run folders and settings
# they then take.
gemm_core_level ?= gemm_core
gemm_tile_level ?= gemm_tile
gemm_core_run    = $(BUILD)/$(gemm_core_level)$(tag)
gemm_core_views  = $(gemm_core_run)/tile_views
gemm_core_routed = $(BUILD)/$(gemm_tile_level)$(tag)/views
TILE_VIEWS      ?= $(if $(wildcard $(gemm_core_routed)/gemm_tile.lef),routed,placed)
gemm_core_view_files = gemm_tile.lef gemm_tile_ss.lib gemm_tile_tt.lib gemm_tile_ff.lib
gemm_core_tile_gds   = $(BUILD)/$(gemm_tile_level)$(tag)/6_final.gds

ifeq ($(TILE_VIEWS),routed)

# A view is copied only where it differs, so its date moves exactly then.
# The routed views and the tile's GDS are the tile's own, and their rules
# are not run here.
$(addprefix $(gemm_core_views)/,$(gemm_core_view_files)): $(gemm_core_views)/%: FORCE
	@mkdir -p $(@D)
	@test -s $(gemm_core_routed)/$* || { echo "FAIL no routed tile view $(gemm_core_routed)/$*"; exit 1; }
	@cmp -s $(gemm_core_routed)/$* $@ || { cp $(gemm_core_routed)/$* $@; echo "== gemm_tile routed view $*"; }

$(gemm_core_views)/gemm_tile.gds: FORCE
	@mkdir -p $(@D)
	@test -s $(gemm_core_tile_gds) || { echo "FAIL no tile GDS $(gemm_core_tile_gds)"; exit 1; }
	@cmp -s $(gemm_core_tile_gds) $@ || { cp $(gemm_core_tile_gds) $@; echo "== gemm_tile GDS"; }

else

gemm_core_tile   = $(BUILD)/$(gemm_tile_level)$(tag)/3_4_detail.odb
gemm_core_inputs = $(gemm_core_tile) flow/gemm_core/tile_views.tcl flow/common/platform.tcl \
                   flow/$(gemm_tile_level)/settings.tcl constraints/gemm_tile.sdc

define gemm_core_tile_view
	@mkdir -p $(gemm_core_views)
	@echo "== gemm_tile views at $(1)"
	@env SETTINGS=flow/$(gemm_tile_level)/settings.tcl RUN_DIR=$(gemm_core_views) CORNER=$(1) \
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

endif

tile-views: $(addprefix $(gemm_core_views)/,$(gemm_core_view_files))

# Synthesis and every stage key read the views, and the keys of the stages
# from the tree on, which also time the FF view, cover that one too.
$(gemm_core_run)/1_synth.key: $(addprefix $(gemm_core_views)/,$(gemm_core_view_files))

# ----------------------------------------------------------------------------
# Picture of the placed top
# ----------------------------------------------------------------------------
doc/images/$(gemm_core_level)_placed.png: $(gemm_core_run)/3_3_detail.odb flow/gemm_core/image.tcl
	@mkdir -p $(@D)
	@env SETTINGS=flow/$(gemm_core_level)/settings.tcl RUN_DIR=$(gemm_core_run) IMAGE_DEF=$(gemm_core_run)/3_3_detail.def \
	    IMAGE=$@ IMAGE_VIEW=placed QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/gemm_core/image.tcl > $(gemm_core_run)/image.log 2>&1 \
	    || { tail -n 30 $(gemm_core_run)/image.log; exit 1; }

gemm_core-image: doc/images/$(gemm_core_level)_placed.png

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# The final stage is fill, unless the level names another (FINAL_LEVEL).
gemm_core_final = $(or $(FINAL_$(gemm_core_level)),6_1_fill)

$(gemm_core_run)/6_final.odb $(gemm_core_run)/6_final.def &: $(gemm_core_run)/$(gemm_core_final).odb
	@cp $(gemm_core_run)/$(gemm_core_final).def $(gemm_core_run)/6_final.def
	@cp $(gemm_core_run)/$(gemm_core_final).odb $(gemm_core_run)/6_final.odb

gemm_core-final: $(gemm_core_run)/6_final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The routed DEF is streamed with the platform's layer map. Each cell takes
# its layout from the kit's GDS of its flavour, the tiles theirs from the
# routed tile's GDS, and the SRAMs stay abstracts, as the kit has no layout
# of them.
gemm_core_value = $(shell printf '%s\n' 'source flow/$(gemm_core_level)/settings.tcl' \
    'source flow/common/platform.tcl' 'puts [$(1)]' | tclsh)
gemm_core_lefs  = $(call gemm_core_value,concat $$platform(tech_lef) [platform_lefs $$design(flavours)]) \
    $(foreach lef,$(call gemm_core_value,set design(macro_lefs)),$(if $(wildcard $(lef)),$(lef),$(gemm_core_run)/$(lef)))
gemm_core_gds   = $(call gemm_core_value,lmap vt $$design(flavours) \
    {string cat $$platform(dir)/gds/asap7sc7p5t_28_$$platform(suffix,$$vt)_220121a.gds})

$(gemm_core_run)/6_final.gds: $(gemm_core_run)/6_final.def $(gemm_core_views)/gemm_tile.gds flow/gemm_core/gds.py
	@echo "== gemm_core GDS"
	@rm -f $@
	@klayout -zz -r flow/gemm_core/gds.py -rd design=gemm_core -rd def_file=$< \
	    -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lefs="$(gemm_core_lefs)" -rd cell_gds="$(gemm_core_gds)" \
	    -rd block_gds="$(gemm_core_views)/gemm_tile.gds" -rd empty="fakeram_*" -rd out=$@ \
	    > $(gemm_core_run)/6_final.gds.log 2>&1 \
	    || { tail -n 20 $(gemm_core_run)/6_final.gds.log; exit 1; }
	@tail -n 1 $(gemm_core_run)/6_final.gds.log

gemm_core-gds: $(gemm_core_run)/6_final.gds

# ----------------------------------------------------------------------------
# Netlist of the final database
# ----------------------------------------------------------------------------
$(gemm_core_run)/6_final.v: $(gemm_core_run)/6_final.odb flow/common/netlist.tcl
	@env STAGE_INPUT=$< NETLIST=$@ REMOVED_PORTS="" $(PNR_RUN) flow/common/netlist.tcl \
	    > $(gemm_core_run)/6_final.v.log 2>&1 \
	    || { tail -n 20 $(gemm_core_run)/6_final.v.log; exit 1; }

gemm_core-netlist: $(gemm_core_run)/6_final.v

# ----------------------------------------------------------------------------
# Picture of the routed top
# ----------------------------------------------------------------------------
doc/images/$(gemm_core_level)_layout.png: $(gemm_core_run)/6_final.def flow/gemm_core/image.tcl
	@mkdir -p $(@D)
	@env SETTINGS=flow/$(gemm_core_level)/settings.tcl RUN_DIR=$(gemm_core_run) IMAGE_DEF=$< IMAGE=$@ \
	    IMAGE_VIEW=routed QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/gemm_core/image.tcl > $(gemm_core_run)/image.log 2>&1 \
	    || { tail -n 30 $(gemm_core_run)/image.log; exit 1; }

gemm_core-layout-image: doc/images/$(gemm_core_level)_layout.png

# ----------------------------------------------------------------------------
# Scan shift of the final netlist
# ----------------------------------------------------------------------------
# The core's bench shifts all nine chains, through the routed tile's
# netlist and the SRAM models.
include tools/scan.mk
$(eval $(call scan_shift_rules,gemm_core,$(gemm_core_run)/6_final.v,$(gemm_core_run)/4_1_chains.chains,\
    $(call gemm_core_value,lmap vt $$design(flavours) {set platform(suffix,$$vt)}),core_scan_shift_tb,\
    scripts/core_scan_cells.v $(BUILD)/$(gemm_tile_level)$(tag)/6_final.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v))
