# ----------------------------------------------------------------------------
# level.mk  Release 1.1 ECO on release 1.0's routed core
# ----------------------------------------------------------------------------

# The release 1.1 change is a set of patches to the frozen RTL and testbench.
# They are applied to a copy, and the released core's final database is
# changed by the ECO stages below. Release 1.0 builds as before.
PROGRESS         := gemm_core_progress
gemm_core_progress_DIR := $(BUILD)/gemm_core_progress
progress_dir      = $(gemm_core_progress_DIR)
progress_src      = $(progress_dir)/src
progress_patches  = $(sort $(wildcard eco/progress/*.patch))
progress_frozen   = $(sort $(wildcard rtl/*.vh rtl/*/*.v tb/*.sv tb/models/*.v))

.PHONY: progress-sources

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The copy is made anew in a scratch folder of its own and replaces the old
# one only where a file's content differs, so that the stage keys see
# content only, and steps of make signoff that run side by side can each
# make it.
progress-sources:
	@mkdir -p $(progress_dir) $(progress_src)
	@scratch=$$(mktemp -d $(progress_dir)/src.new.XXXXXX); \
	cp -r rtl tb $$scratch/; \
	for patch in $(progress_patches); do \
	    patch -s -p1 -d $$scratch < $$patch \
	        || { rm -rf $$scratch; echo "FAIL $$patch does not apply to the frozen sources"; exit 1; }; \
	done; \
	find $$scratch -name '*.orig' -delete; \
	rsync -a --checksum --delete $$scratch/ $(progress_src)/; \
	status=$$?; rm -rf $$scratch; exit $$status
	@echo "== $(PROGRESS) sources: $(words $(progress_patches)) patches applied"

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
SYNTH_ONLY       += gemm_core_progress
$(progress_dir)/1_synth.key: progress-sources build/gemm_core/tile_views/gemm_tile_ss.lib

# ----------------------------------------------------------------------------
# Released core
# ----------------------------------------------------------------------------
# The ECO starts from release 1.0's final database, which the gemm_core
# rules build. Its key is the content of the released DEF.
progress_release = $(gemm_core_run)/6_final

$(progress_dir)/6_release.key: FORCE $(progress_release).def
	@mkdir -p $(@D)
	@RUN_DIR=$(progress_dir) $(KEY) $@ flow/gemm_core_progress/settings.tcl "" "$(PNR_VERSION)" $(progress_release).def

$(progress_dir)/6_release.odb: $(progress_dir)/6_release.key $(progress_release).odb
	@cp $(progress_release).odb $@
	@cp $(progress_release).def $(progress_dir)/6_release.def

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------
# The patch is made from the patched RTL's netlist and the released core's
# netlist, with the slow corner's cell functions.
progress_libs = $(shell printf '%s\n' 'source flow/gemm_core_progress/settings.tcl' \
    'source flow/common/platform.tcl' 'puts [platform_libs SS $$design(flavours)]' | tclsh)

$(progress_dir)/patch.tcl: $(progress_dir)/1_synth.v $(progress_release).v $(progress_release).def flow/gemm_core_progress/cones.py
	@echo "== $(PROGRESS) netlist patch"
	@python3 flow/gemm_core_progress/cones.py $(progress_dir)/1_synth.v $(progress_release).v $(progress_release).def \
	    $@.new $(progress_dir)/patch.rpt $(progress_libs) > $(progress_dir)/patch.log 2>&1 \
	    || { rm -f $@.new; tail -n 20 $(progress_dir)/patch.log; exit 1; }
	@cat $(progress_dir)/patch.log
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(progress_dir)/7_1_patch.key: $(progress_dir)/patch.tcl

# ----------------------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------------------
# The patch stage places and routes the new cells, the ECO stage repairs
# timing on extracted wires and the fill stage ends the layout.
STAGES_gemm_core_progress = 7_1_patch 7_2_eco 7_3_fill
ARRAYS_gemm_core_progress_patch = design corners patch detail
ARRAYS_gemm_core_progress_eco   = design corners tree detail eco patch
ARRAYS_gemm_core_progress_fill  = design corners tree fill patch
ECO_LEVELS       += gemm_core_progress
ECO_START_gemm_core_progress = 6_release.odb

$(progress_dir)/6_final.odb $(progress_dir)/6_final.def &: $(progress_dir)/7_3_fill.odb
	@cp $(progress_dir)/7_3_fill.def $(progress_dir)/6_final.def
	@cp $(progress_dir)/7_3_fill.odb $(progress_dir)/6_final.odb

.PHONY: progress-patch progress-final progress-gds progress-netlist
progress-patch: $(progress_dir)/7_1_patch.odb
progress-final: $(progress_dir)/6_final.odb

# ----------------------------------------------------------------------------
# GDS and netlist of the ECO layout
# ----------------------------------------------------------------------------
# The cells, tiles and SRAMs take their layouts as at the released core.
$(progress_dir)/6_final.gds: $(progress_dir)/6_final.def $(gemm_core_views)/gemm_tile.gds flow/gemm_core/gds.py
	@echo "== $(PROGRESS) GDS"
	@rm -f $@
	@klayout -zz -r flow/gemm_core/gds.py -rd design=gemm_core -rd def_file=$< \
	    -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lefs="$(gemm_core_lefs)" -rd cell_gds="$(gemm_core_gds)" \
	    -rd block_gds="$(gemm_core_views)/gemm_tile.gds" -rd empty="fakeram_*" -rd out=$@ \
	    > $(progress_dir)/6_final.gds.log 2>&1 \
	    || { tail -n 20 $(progress_dir)/6_final.gds.log; exit 1; }
	@tail -n 1 $(progress_dir)/6_final.gds.log

$(progress_dir)/6_final.v: $(progress_dir)/6_final.odb flow/common/netlist.tcl
	@env STAGE_INPUT=$< NETLIST=$@ REMOVED_PORTS="" $(PNR_RUN) flow/common/netlist.tcl \
	    > $(progress_dir)/6_final.v.log 2>&1 \
	    || { tail -n 20 $(progress_dir)/6_final.v.log; exit 1; }

progress-gds: $(progress_dir)/6_final.gds
progress-netlist: $(progress_dir)/6_final.v

# ----------------------------------------------------------------------------
# Tile views in the run folder
# ----------------------------------------------------------------------------
# The project's checks find the tile's views in the level's run folder, as
# at the released core.
$(addprefix $(progress_dir)/tile_views/,$(gemm_core_view_files)): $(progress_dir)/tile_views/%: $(gemm_core_views)/%
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

progress-tile-views: $(addprefix $(progress_dir)/tile_views/,$(gemm_core_view_files))

# ----------------------------------------------------------------------------
# Scan shift of the ECO netlist
# ----------------------------------------------------------------------------
# The patch stage's chain table gives the new lengths and inversions.
$(eval $(call scan_shift_rules,gemm_core_progress,$(progress_dir)/6_final.v,$(progress_dir)/7_1_patch.chains,\
    $(call gemm_core_value,lmap vt $$design(flavours) {set platform(suffix,$$vt)}),core_scan_shift_tb,\
    scripts/core_scan_cells.v $(BUILD)/gemm_tile$(tag)/6_final.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v))

# ----------------------------------------------------------------------------
# Own checks of the ECO layout
# ----------------------------------------------------------------------------
# The released core's checks, on the ECO database and its sign-off run. The
# floorplan is the released one, which the ECO keeps.
.PHONY: progress-own-checks progress-tile-views
progress-own-checks: $(progress_dir)/6_final.def $(progress_dir)/6_final.v progress-tile-views
	@$(MAKE) --no-print-directory own-checks CHECKS=$(BUILD)/checks-progress \
	    CHECK_CORE_DEF=$(progress_dir)/6_final.def CHECK_CORE_NETLIST=$(progress_dir)/6_final.v \
	    CHECK_CORE_RUN_DIR=$(progress_dir) CHECK_CORE_FLOORPLAN=$(gemm_core_run)/2_4_grid.def \
	    CHECK_CORE_REPORT=$(BUILD)/signoff/gemm_core_progress_full/report.json
	@echo "== $(PROGRESS) floorplan targets on the ECO layout"
	@env SETTINGS=flow/gemm_core_progress/settings.tcl LIMITS=signoff/gemm_core.limits.toml RUN_DIR=$(progress_dir) \
	    CHECK_KIND=placed CHECK_DEF=$(progress_dir)/6_final.def \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(progress_dir)/check_floorplan.placed.log 2>&1 \
	    || { grep -E '^FAIL|rror' $(progress_dir)/check_floorplan.placed.log; exit 1; }
	@grep -E '^(utilization|check_floorplan)' $(progress_dir)/check_floorplan.placed.log

# ----------------------------------------------------------------------------
# M6 and M7 against the released core
# ----------------------------------------------------------------------------
# The router may move released signal wires on M6 and M7, which sign-off's
# frozen check therefore does not hold. The grid and the keep-out crossings
# there must stay as released.
.PHONY: progress-upper-layers
progress-upper-layers: $(progress_dir)/6_final.def $(progress_dir)/6_release.def
	@echo "== $(PROGRESS) M6 and M7 against release 1.0"
	@python3 scripts/check_upper_layers.py $(progress_dir)/6_release.def $(progress_dir)/6_final.def 30 \
	    | tee $(progress_dir)/upper_layers.log; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Picture and hand-off views of release 1.1
# ----------------------------------------------------------------------------
.PHONY: progress-image progress-views
doc/images/gemm_core_progress_layout.png: $(progress_dir)/6_final.def flow/gemm_core/image.tcl
	@mkdir -p $(@D)
	@env SETTINGS=flow/gemm_core_progress/settings.tcl RUN_DIR=$(progress_dir) IMAGE_DEF=$< IMAGE=$@ \
	    IMAGE_VIEW=routed QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/gemm_core/image.tcl > $(progress_dir)/image.log 2>&1 \
	    || { tail -n 30 $(progress_dir)/image.log; exit 1; }

progress-image: doc/images/gemm_core_progress_layout.png

# The views of release 1.1 are those of release 1.0's rules, with the core
# taken from the ECO database, in a hand-off folder of their own.
progress-views: $(progress_dir)/6_final.gds $(progress_dir)/6_final.v progress-tile-views
	@$(MAKE) --no-print-directory views HANDOFF=$(BUILD)/views-1.1 VIEWS_CORE_RUN=$(progress_dir) \
	    VIEWS_CORE_SETTINGS=flow/gemm_core_progress/settings.tcl
