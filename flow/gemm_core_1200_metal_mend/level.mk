# ----------------------------------------------------------------------------
# level.mk  Release 1.7: the data-port ready and pass-count mend on the
#           tape-out core, metal-only
# ----------------------------------------------------------------------------

# Release 1.7's change is a patch of the RTL on release 1.4's patched copy
# and a list of pin connections that the metal-only stage makes on release
# 1.4's final database. The frozen RTL and bench and the earlier patches
# stay as they are. The bench takes release 1.6's host tests and then its
# own patch, which binds the pass strobe check to the flop that the strobe
# now loads and presets the count and its twin.
METAL_MEND          := gemm_core_1200_metal_mend
gemm_core_1200_metal_mend_DIR := $(BUILD)/gemm_core_1200_metal_mend
metal_mend_dir       = $(gemm_core_1200_metal_mend_DIR)
metal_mend_src       = $(metal_mend_dir)/src
metal_mend_patches   = $(sort $(wildcard eco/progress/*.patch)) $(sort $(wildcard eco/metal/*.patch)) \
                       eco/ready_count/tb.patch eco/metal_mend/rtl.patch eco/metal_mend/tb.patch
metal_mend_changes   = tests/cases/metal_1_7.txt

.PHONY: metal-mend-sources

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# Made anew in a scratch folder of its own, which replaces the old copy only
# where a file's content differs, so that the stage keys see content only.
metal-mend-sources:
	@mkdir -p $(metal_mend_dir) $(metal_mend_src)
	@scratch=$$(mktemp -d $(metal_mend_dir)/src.new.XXXXXX); \
	cp -r rtl tb $$scratch/; \
	for patch in $(metal_mend_patches); do \
	    patch -s -p1 -d $$scratch < $$patch \
	        || { rm -rf $$scratch; echo "FAIL $$patch does not apply"; exit 1; }; \
	done; \
	find $$scratch -name '*.orig' -delete; \
	rsync -a --checksum --delete $$scratch/ $(metal_mend_src)/; \
	status=$$?; rm -rf $$scratch; exit $$status
	@echo "== $(METAL_MEND) sources: $(words $(metal_mend_patches)) patches applied"

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Equivalence holds the changed layout to this netlist.
SYNTH_ONLY       += gemm_core_1200_metal_mend
$(metal_mend_dir)/1_synth.key: metal-mend-sources
ifneq ($(gemm_core_level),gemm_core_1200_spare)
$(metal_mend_dir)/1_synth.key: spare-tile-views
endif

# ----------------------------------------------------------------------------
# Released core
# ----------------------------------------------------------------------------
# The change starts from release 1.4's final core database, which release
# 1.4's rules make. Its key is the content of that DEF.
metal_mend_release = $(BUILD)/gemm_core_1200_metal/6_final

$(metal_mend_dir)/6_start.key: FORCE $(metal_mend_release).def
	@mkdir -p $(@D)
	@RUN_DIR=$(metal_mend_dir) $(KEY) $@ flow/gemm_core_1200_metal_mend/settings.tcl "" "$(PNR_VERSION)" \
	    $(metal_mend_release).def

$(metal_mend_dir)/6_start.odb: $(metal_mend_dir)/6_start.key $(metal_mend_release).odb
	@cp $(metal_mend_release).odb $@
	@cp $(metal_mend_release).def $(metal_mend_dir)/6_start.def

# ----------------------------------------------------------------------------
# Metal-only stage
# ----------------------------------------------------------------------------
ECO_LEVELS                              += gemm_core_1200_metal_mend
STAGES_gemm_core_1200_metal_mend         = 7_1_metal
ECO_START_gemm_core_1200_metal_mend      = 6_start.odb
ARRAYS_gemm_core_1200_metal_mend_metal   = design corners metal

$(metal_mend_dir)/6_final.odb $(metal_mend_dir)/6_final.def &: $(metal_mend_dir)/7_1_metal.odb
	@cp $(metal_mend_dir)/7_1_metal.def $(metal_mend_dir)/6_final.def
	@cp $(metal_mend_dir)/7_1_metal.odb $(metal_mend_dir)/6_final.odb

.PHONY: metal-mend-final metal-mend-gds metal-mend-netlist

# ----------------------------------------------------------------------------
# GDS and netlist of the changed layout
# ----------------------------------------------------------------------------
# The cells, tiles and SRAMs take their layouts as at the tape-out core, so
# these rules run with the tape-out levels set.
metal_mend_make = $(MAKE) --no-print-directory gemm_tile_level=gemm_tile_1200_spare gemm_core_level=gemm_core_1200_spare \
                      CHECKS=$(BUILD)/checks-1.7 HANDOFF=$(BUILD)/views-1.7

$(metal_mend_dir)/6_final.gds: $(metal_mend_dir)/6_final.def $(gemm_core_views)/gemm_tile.gds flow/gemm_core/gds.py
	@echo "== $(METAL_MEND) GDS"
	@rm -f $@
	@klayout -zz -r flow/gemm_core/gds.py -rd design=gemm_core -rd def_file=$< \
	    -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lefs="$(gemm_core_lefs)" -rd cell_gds="$(gemm_core_gds)" \
	    -rd block_gds="$(gemm_core_views)/gemm_tile.gds" -rd empty="fakeram_*" -rd out=$@ \
	    > $(metal_mend_dir)/6_final.gds.log 2>&1 \
	    || { tail -n 20 $(metal_mend_dir)/6_final.gds.log; exit 1; }
	@tail -n 1 $(metal_mend_dir)/6_final.gds.log

$(metal_mend_dir)/6_final.v: $(metal_mend_dir)/6_final.odb flow/common/netlist.tcl
	@env STAGE_INPUT=$< NETLIST=$@ REMOVED_PORTS="" $(PNR_RUN) flow/common/netlist.tcl \
	    > $(metal_mend_dir)/6_final.v.log 2>&1 \
	    || { tail -n 20 $(metal_mend_dir)/6_final.v.log; exit 1; }

metal-mend-final:
	@$(metal_mend_make) $(metal_mend_dir)/6_final.odb
metal-mend-gds:
	@$(metal_mend_make) $(metal_mend_dir)/6_final.gds
metal-mend-netlist:
	@$(metal_mend_make) $(metal_mend_dir)/6_final.v

# ----------------------------------------------------------------------------
# Tape-out core's records in the run folder
# ----------------------------------------------------------------------------
# The project's checks find the tile's views, the spare maps and the swap
# list of leakage recovery in the level's run folder, as at the tape-out
# core. The spare check reads both changes on the tape-out core, release
# 1.4's list and then this one, as one list.
metal_mend_records = tile_views/gemm_tile.lef tile_views/gemm_tile_ss.lib tile_views/gemm_tile_tt.lib \
                     tile_views/gemm_tile_ff.lib tile_views/gemm_tile.gds 3_1_spares.spares 4_3_lock.spares \
                     6_2_recover.swaps 4_1_chains.chains

$(addprefix $(metal_mend_dir)/,$(metal_mend_records)): $(metal_mend_dir)/%: $(BUILD)/gemm_core_1200_spare/%
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(metal_mend_dir)/changes.txt: FORCE $(metal_changes) $(metal_mend_changes)
	@mkdir -p $(@D)
	@cat $(metal_changes) $(metal_mend_changes) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: metal-mend-records
metal-mend-records: $(addprefix $(metal_mend_dir)/,$(metal_mend_records)) $(metal_mend_dir)/changes.txt

# ----------------------------------------------------------------------------
# Scan shift of the changed netlist
# ----------------------------------------------------------------------------
# The change takes no chain flop, so the tape-out core's chain table holds.
$(eval $(call scan_shift_rules,gemm_core_1200_metal_mend,$(metal_mend_dir)/6_final.v,$(metal_mend_dir)/4_1_chains.chains,\
    $(call gemm_core_value,lmap vt $$design(flavours) {set platform(suffix,$$vt)}),core_scan_shift_tb,\
    scripts/core_scan_cells.v $(BUILD)/gemm_tile_1200_spare/6_final.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v))

.PHONY: metal-mend-scan-shift
metal-mend-scan-shift: $(metal_mend_dir)/6_final.v metal-mend-records
	@$(metal_mend_make) gemm_core_1200_metal_mend-scan-shift

# ----------------------------------------------------------------------------
# Own checks of the changed layout
# ----------------------------------------------------------------------------
# The tape-out build's checks on the changed core and release 1.3's tile,
# with the spare check on the map with both change lists applied. The
# floorplan is release 1.3's, which the changes keep.
.PHONY: metal-mend-own-checks metal-mend-check-spares-bad
metal-mend-own-checks: $(metal_mend_dir)/6_final.def $(metal_mend_dir)/6_final.v metal-mend-records
	@$(metal_mend_make) own-checks CHECK_CORE_DEF=$(metal_mend_dir)/6_final.def \
	    CHECK_CORE_NETLIST=$(metal_mend_dir)/6_final.v CHECK_CORE_RUN_DIR=$(metal_mend_dir) \
	    CHECK_CORE_FLOORPLAN=$(BUILD)/gemm_core_1200_spare/2_4_grid.def \
	    CHECK_CORE_REPORT=$(BUILD)/signoff/gemm_core_1200_metal_mend_full/report.json \
	    CHECK_CORE_CHANGES=$(metal_mend_dir)/changes.txt

# The spare check of the changed core must fail on release 1.4's list alone,
# which leaves the spares that this change takes on their ties, on both
# lists with one of this change's spare pins connected twice, and on both
# lists without the line that puts a load on the taken scan flop's output,
# which its chain shares.
metal-mend-check-spares-bad: $(metal_mend_dir)/6_final.def metal-mend-records
	@mkdir -p $(BUILD)/checks-1.7/bad
	@echo "== spare check of the changed core on spoiled change lists"
	@cp $(metal_changes) $(BUILD)/checks-1.7/bad/release_1_4.txt
	@cp $(metal_mend_dir)/changes.txt $(BUILD)/checks-1.7/bad/twice.txt
	@echo "connect spare_10_nor2x1_6 A metal_spoiled_net" >> $(BUILD)/checks-1.7/bad/twice.txt
	@grep -v '^connect spare_10_nor2x1_6 B ' $(metal_mend_dir)/changes.txt > $(BUILD)/checks-1.7/bad/untold_load.txt
	@status=0; \
	for list in release_1_4 twice untold_load; do \
	    env SETTINGS=flow/gemm_core_1200_spare/settings.tcl RUN_DIR=$(metal_mend_dir) CHECK_DEF=$(metal_mend_dir)/6_final.def \
	        INSERTED=$(metal_mend_dir)/3_1_spares.spares LOCKED=$(metal_mend_dir)/4_3_lock.spares SHARE=1.0 \
	        CHANGES=$(BUILD)/checks-1.7/bad/$$list.txt \
	        openroad -threads $(THREADS) -no_init -no_splash -exit scripts/check_spares.tcl \
	        > $(BUILD)/checks-1.7/bad/spares_$$list.log 2>&1; \
	    result=$$?; grep -E '^FAIL' $(BUILD)/checks-1.7/bad/spares_$$list.log | head -n 5; \
	    if [ $$result -eq 0 ]; then echo "FAIL the spare check passed the change list $$list"; status=1; \
	    else echo "the spare check failed the change list $$list, as it must"; fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Picture and hand-off views of release 1.7
# ----------------------------------------------------------------------------
# The views are those of release 1.3's rules, with the core taken from the
# changed database, in a hand-off folder of their own. The abstract must
# equal release 1.3's, since nothing changes at the pins, and the reset
# ports are timed from the netlist and SPEF at each corner.
.PHONY: metal-mend-image metal-mend-views metal-mend-reset-ports
doc/images/gemm_core_1200_metal_mend_layout.png: $(metal_mend_dir)/6_final.def flow/gemm_core/image.tcl
	@mkdir -p $(@D)
	@env SETTINGS=flow/gemm_core_1200_metal_mend/settings.tcl RUN_DIR=$(metal_mend_dir) IMAGE_DEF=$< IMAGE=$@ \
	    IMAGE_VIEW=routed QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/gemm_core/image.tcl > $(metal_mend_dir)/image.log 2>&1 \
	    || { tail -n 30 $(metal_mend_dir)/image.log; exit 1; }

metal-mend-image: doc/images/gemm_core_1200_metal_mend_layout.png

metal-mend-views: $(metal_mend_dir)/6_final.gds $(metal_mend_dir)/6_final.v metal-mend-records
	@status=0; \
	$(metal_mend_make) views VIEWS_CORE_RUN=$(metal_mend_dir) VIEWS_CORE_SETTINGS=flow/gemm_core_1200_metal_mend/settings.tcl \
	    || status=1; \
	if cmp -s $(BUILD)/views-1.7/gemm_core/gemm_core.lef $(BUILD)/views-1.3/gemm_core/gemm_core.lef; then \
	    echo "views-1.7: the core's abstract equals release 1.3's"; \
	else \
	    echo "FAIL views-1.7: the core's abstract differs from release 1.3's"; status=1; \
	fi; \
	$(MAKE) --no-print-directory metal-mend-reset-ports || status=1; \
	exit $$status

metal-mend-reset-ports:
	@status=0; \
	for corner in SS TT FF; do \
	    env CORE_SETTINGS=flow/gemm_core_1200_metal_mend/settings.tcl CORNER=$$corner VIEWS=$(BUILD)/views-1.7 \
	        sta -threads $(THREADS) -no_splash -exit scripts/reset_ports.tcl > $(BUILD)/views-1.7/work/reset.$$corner.log 2>&1 \
	        || status=1; \
	    grep -E '^(reset|Error)' $(BUILD)/views-1.7/work/reset.$$corner.log; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# New paths
# ----------------------------------------------------------------------------
# Setup at SS and hold at FF into the two ready flops (from anywhere and
# from their valid ports), the pass strobe's flop, the first bit of the
# count that it now enables, and the read data bit at the end of the
# decoding chain and the subtraction, on sign-off's extraction.
metal_mend_report = $(BUILD)/signoff/gemm_core_1200_metal_mend_full
metal_mend_pins   = u_act_write.act_ready$$_DFF_PP0_/D u_weight_loader.wgt_ready$$_DFF_PP0_/D \
                    act_valid>u_act_write.act_ready$$_DFF_PP0_/D wgt_valid>u_weight_loader.wgt_ready$$_DFF_PP0_/D \
                    spare_10_flop_clk/D u_control.u_pass_crossing.pass_gray_q\[0\]$$_DFFE_PP_/D \
                    u_control.u_ahb_regs.hrdata_q\[16\]$$_DFF_P_/D

.PHONY: metal-mend-paths
metal-mend-paths: $(metal_mend_dir)/6_final.v metal-mend-records
	@mkdir -p $(BUILD)/checks-1.7
	@status=0; \
	for corner in SS FF; do \
	    env SETTINGS=flow/gemm_core_1200_metal_mend/settings.tcl RUN_DIR=$(metal_mend_dir) NETLIST=$(metal_mend_dir)/6_final.v \
	        SPEF=$(metal_mend_report)/parasitics/$$corner.spef CORNER=$$corner PINS='$(metal_mend_pins)' \
	        sta -threads $(THREADS) -no_splash -exit scripts/metal_paths.tcl > $(BUILD)/checks-1.7/paths.$$corner.log 2>&1 \
	        || status=1; \
	    grep -E '^(path|metal_paths|Error)' $(BUILD)/checks-1.7/paths.$$corner.log; \
	done; \
	exit $$status
