# ----------------------------------------------------------------------------
# level.mk  Release 1.4: metal-only functional change on the tape-out core
# ----------------------------------------------------------------------------

# Release 1.4's change is a patch on release 1.1's patched RTL, which the
# tape-out core was built from, and a list of pin connections that the
# metal-only stage makes on the tape-out core's final database. The frozen
# RTL, bench and release 1.1's patches stay as they are.
METAL             := gemm_core_1200_metal
gemm_core_1200_metal_DIR := $(BUILD)/gemm_core_1200_metal
metal_dir          = $(gemm_core_1200_metal_DIR)
metal_src          = $(metal_dir)/src
metal_patches      = $(sort $(wildcard eco/progress/*.patch)) $(sort $(wildcard eco/metal/*.patch))
metal_changes      = tests/cases/metal_1_4.txt

.PHONY: metal-sources

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# Release 1.1's patches first, then release 1.4's, on a copy made anew in a
# scratch folder of its own, which replaces the old copy only where a file's
# content differs, so that the stage keys see content only, and steps of
# make signoff that run side by side can each make it.
metal-sources:
	@mkdir -p $(metal_dir) $(metal_src)
	@scratch=$$(mktemp -d $(metal_dir)/src.new.XXXXXX); \
	cp -r rtl tb $$scratch/; \
	for patch in $(metal_patches); do \
	    patch -s -p1 -d $$scratch < $$patch \
	        || { rm -rf $$scratch; echo "FAIL $$patch does not apply"; exit 1; }; \
	done; \
	find $$scratch -name '*.orig' -delete; \
	rsync -a --checksum --delete $$scratch/ $(metal_src)/; \
	status=$$?; rm -rf $$scratch; exit $$status
	@echo "== $(METAL) sources: $(words $(metal_patches)) patches applied"

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Equivalence holds the changed layout to this netlist.
SYNTH_ONLY       += gemm_core_1200_metal
$(metal_dir)/1_synth.key: metal-sources
ifneq ($(gemm_core_level),gemm_core_1200_spare)
$(metal_dir)/1_synth.key: spare-tile-views
endif

# ----------------------------------------------------------------------------
# Released core
# ----------------------------------------------------------------------------
# The change starts from release 1.3's final core database, which the
# tape-out build's rules make. Its key is the content of the released DEF.
metal_release = $(BUILD)/gemm_core_1200_spare/6_final

$(metal_dir)/6_start.key: FORCE $(metal_release).def
	@mkdir -p $(@D)
	@RUN_DIR=$(metal_dir) $(KEY) $@ flow/gemm_core_1200_metal/settings.tcl "" "$(PNR_VERSION)" $(metal_release).def

$(metal_dir)/6_start.odb: $(metal_dir)/6_start.key $(metal_release).odb
	@cp $(metal_release).odb $@
	@cp $(metal_release).def $(metal_dir)/6_start.def

# ----------------------------------------------------------------------------
# Metal-only stage
# ----------------------------------------------------------------------------
# The tape-out build's metal-only stage makes the change list's connections
# and routes the changed nets, every other wire and cell as released.
ECO_LEVELS                         += gemm_core_1200_metal
STAGES_gemm_core_1200_metal         = 7_1_metal
ECO_START_gemm_core_1200_metal      = 6_start.odb
ARRAYS_gemm_core_1200_metal_metal   = design corners metal

$(metal_dir)/6_final.odb $(metal_dir)/6_final.def &: $(metal_dir)/7_1_metal.odb
	@cp $(metal_dir)/7_1_metal.def $(metal_dir)/6_final.def
	@cp $(metal_dir)/7_1_metal.odb $(metal_dir)/6_final.odb

.PHONY: metal-final metal-gds metal-netlist

# ----------------------------------------------------------------------------
# GDS and netlist of the changed layout
# ----------------------------------------------------------------------------
# The cells, tiles and SRAMs take their layouts as at the tape-out core, so
# these rules run with the tape-out levels set.
metal_make = $(MAKE) --no-print-directory gemm_tile_level=gemm_tile_1200_spare gemm_core_level=gemm_core_1200_spare \
                 CHECKS=$(BUILD)/checks-1.4 HANDOFF=$(BUILD)/views-1.4

$(metal_dir)/6_final.gds: $(metal_dir)/6_final.def $(gemm_core_views)/gemm_tile.gds flow/gemm_core/gds.py
	@echo "== $(METAL) GDS"
	@rm -f $@
	@klayout -zz -r flow/gemm_core/gds.py -rd design=gemm_core -rd def_file=$< \
	    -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lefs="$(gemm_core_lefs)" -rd cell_gds="$(gemm_core_gds)" \
	    -rd block_gds="$(gemm_core_views)/gemm_tile.gds" -rd empty="fakeram_*" -rd out=$@ \
	    > $(metal_dir)/6_final.gds.log 2>&1 \
	    || { tail -n 20 $(metal_dir)/6_final.gds.log; exit 1; }
	@tail -n 1 $(metal_dir)/6_final.gds.log

$(metal_dir)/6_final.v: $(metal_dir)/6_final.odb flow/common/netlist.tcl
	@env STAGE_INPUT=$< NETLIST=$@ REMOVED_PORTS="" $(PNR_RUN) flow/common/netlist.tcl \
	    > $(metal_dir)/6_final.v.log 2>&1 \
	    || { tail -n 20 $(metal_dir)/6_final.v.log; exit 1; }

metal-final:
	@$(metal_make) $(metal_dir)/6_final.odb
metal-gds:
	@$(metal_make) $(metal_dir)/6_final.gds
metal-netlist:
	@$(metal_make) $(metal_dir)/6_final.v

# ----------------------------------------------------------------------------
# Tape-out core's records in the run folder
# ----------------------------------------------------------------------------
# The project's checks find the tile's views, the spare maps and the swap
# list of leakage recovery in the level's run folder, as at the tape-out
# core.
metal_records = tile_views/gemm_tile.lef tile_views/gemm_tile_ss.lib tile_views/gemm_tile_tt.lib \
                tile_views/gemm_tile_ff.lib tile_views/gemm_tile.gds 3_1_spares.spares 4_3_lock.spares \
                6_2_recover.swaps 4_1_chains.chains

$(addprefix $(metal_dir)/,$(metal_records)): $(metal_dir)/%: $(BUILD)/gemm_core_1200_spare/%
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

.PHONY: metal-records
metal-records: $(addprefix $(metal_dir)/,$(metal_records))

# ----------------------------------------------------------------------------
# Scan shift of the changed netlist
# ----------------------------------------------------------------------------
# The change takes no chain flop, so the tape-out core's chain table holds.
$(eval $(call scan_shift_rules,gemm_core_1200_metal,$(metal_dir)/6_final.v,$(metal_dir)/4_1_chains.chains,\
    $(call gemm_core_value,lmap vt $$design(flavours) {set platform(suffix,$$vt)}),core_scan_shift_tb,\
    scripts/core_scan_cells.v $(BUILD)/gemm_tile_1200_spare/6_final.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v))

# ----------------------------------------------------------------------------
# Own checks of the changed layout
# ----------------------------------------------------------------------------
# The tape-out build's checks on the changed core and release 1.3's tile,
# with the spare check on the map with the change list applied. The
# floorplan is release 1.3's, which the change keeps.
.PHONY: metal-own-checks metal-check-spares-bad
metal-own-checks: $(metal_dir)/6_final.def $(metal_dir)/6_final.v metal-records
	@$(metal_make) own-checks CHECK_CORE_DEF=$(metal_dir)/6_final.def CHECK_CORE_NETLIST=$(metal_dir)/6_final.v \
	    CHECK_CORE_RUN_DIR=$(metal_dir) CHECK_CORE_FLOORPLAN=$(BUILD)/gemm_core_1200_spare/2_4_grid.def \
	    CHECK_CORE_REPORT=$(BUILD)/signoff/gemm_core_1200_metal_full/report.json \
	    CHECK_CORE_CHANGES=$(metal_changes)

# The spare check of the changed core must fail on a change list that
# connects a spare's pin twice, and on one that names a connection the
# layout does not have, which leaves that spare's input on its tie.
metal-check-spares-bad: $(metal_dir)/6_final.def metal-records
	@mkdir -p $(BUILD)/checks-1.4/bad
	@echo "== spare check of the changed core on spoiled change lists"
	@cp $(metal_changes) $(BUILD)/checks-1.4/bad/twice.txt
	@echo "connect spare_0_nor2x1_6 Y metal_spoiled_net" >> $(BUILD)/checks-1.4/bad/twice.txt
	@cp $(metal_changes) $(BUILD)/checks-1.4/bad/on_tie.txt
	@echo "connect spare_3_nand2x1_5 A u_control.u_ahb_regs._095_" >> $(BUILD)/checks-1.4/bad/on_tie.txt
	@status=0; \
	for list in twice on_tie; do \
	    env SETTINGS=flow/gemm_core_1200_spare/settings.tcl RUN_DIR=$(metal_dir) CHECK_DEF=$(metal_dir)/6_final.def \
	        INSERTED=$(metal_dir)/3_1_spares.spares LOCKED=$(metal_dir)/4_3_lock.spares SHARE=1.0 \
	        CHANGES=$(BUILD)/checks-1.4/bad/$$list.txt \
	        openroad -threads $(THREADS) -no_init -no_splash -exit scripts/check_spares.tcl \
	        > $(BUILD)/checks-1.4/bad/spares_$$list.log 2>&1; \
	    result=$$?; grep -E '^FAIL' $(BUILD)/checks-1.4/bad/spares_$$list.log; \
	    if [ $$result -eq 0 ]; then echo "FAIL the spare check passed the change list $$list"; status=1; \
	    else echo "the spare check failed the change list $$list, as it must"; fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# New paths and the metal-only reach of each register
# ----------------------------------------------------------------------------
# Setup at SS and hold at FF into the ERROR register and the two changed
# read data flops, on sign-off's extraction, and the registers of the
# changed core and release 1.3's tile that have less setup slack than
# their level's spare reserve.
metal_report   = $(BUILD)/signoff/gemm_core_1200_metal_full
metal_pins     = spare_0_reset_flop_hclk/D spare_0_reset_flop_hclk/SETN \
                 u_control.u_ahb_regs.hrdata_q\[3\]$$_DFF_P_/D u_control.u_ahb_regs.hrdata_q\[8\]$$_DFF_P_/D \
                 hwdata\[3\]>spare_0_reset_flop_hclk/D hwdata\[3\]>u_control.u_ahb_regs.hrdata_q\[3\]$$_DFF_P_/D
METAL_CHECKS   = $(BUILD)/checks-1.4

.PHONY: metal-paths metal-reach
metal-paths: $(metal_dir)/6_final.v metal-records
	@mkdir -p $(METAL_CHECKS)
	@status=0; \
	for corner in SS FF; do \
	    env SETTINGS=flow/gemm_core_1200_metal/settings.tcl RUN_DIR=$(metal_dir) NETLIST=$(metal_dir)/6_final.v \
	        SPEF=$(metal_report)/parasitics/$$corner.spef CORNER=$$corner PINS='$(metal_pins)' \
	        sta -threads $(THREADS) -no_splash -exit scripts/metal_paths.tcl > $(METAL_CHECKS)/paths.$$corner.log 2>&1 \
	        || status=1; \
	    grep -E '^(path|metal_paths|Error)' $(METAL_CHECKS)/paths.$$corner.log; \
	done; \
	exit $$status

metal-reach: $(metal_dir)/6_final.v metal-records
	@mkdir -p $(METAL_CHECKS)
	@status=0; \
	env SETTINGS=flow/gemm_tile_1200_spare/settings.tcl RUN_DIR=$(BUILD)/gemm_tile_1200_spare \
	    NETLIST=$(BUILD)/gemm_tile_1200_spare/6_final.v SPEF=$(BUILD)/signoff/gemm_tile_1200_spare_full/parasitics/SS.spef \
	    LIST=doc/metal_reach_tile.txt sta -threads $(THREADS) -no_splash -exit scripts/metal_reach.tcl \
	    > $(METAL_CHECKS)/metal_reach_tile.log 2>&1 || status=1; \
	env SETTINGS=flow/gemm_core_1200_metal/settings.tcl RUN_DIR=$(metal_dir) NETLIST=$(metal_dir)/6_final.v \
	    SPEF=$(metal_report)/parasitics/SS.spef LIST=doc/metal_reach_core.txt \
	    sta -threads $(THREADS) -no_splash -exit scripts/metal_reach.tcl > $(METAL_CHECKS)/metal_reach_core.log 2>&1 \
	    || status=1; \
	for level in tile core; do \
	    sed -n '/^unit /,$$p' $(METAL_CHECKS)/metal_reach_$$level.log | grep -v '^Warning'; \
	    grep -E '^Error' $(METAL_CHECKS)/metal_reach_$$level.log; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Picture and hand-off views of release 1.4
# ----------------------------------------------------------------------------
# The views are those of release 1.3's rules, with the core taken from the
# changed database, in a hand-off folder of their own. The abstract must
# equal release 1.3's, since nothing changes at the pins, and the reset
# ports are timed from the netlist and SPEF at each corner for the
# integration notes.
.PHONY: metal-image metal-views metal-reset-ports
doc/images/gemm_core_1200_metal_layout.png: $(metal_dir)/6_final.def flow/gemm_core/image.tcl
	@mkdir -p $(@D)
	@env SETTINGS=flow/gemm_core_1200_metal/settings.tcl RUN_DIR=$(metal_dir) IMAGE_DEF=$< IMAGE=$@ \
	    IMAGE_VIEW=routed QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/gemm_core/image.tcl > $(metal_dir)/image.log 2>&1 \
	    || { tail -n 30 $(metal_dir)/image.log; exit 1; }

metal-image: doc/images/gemm_core_1200_metal_layout.png

metal-views: $(metal_dir)/6_final.gds $(metal_dir)/6_final.v metal-records
	@status=0; \
	$(metal_make) views VIEWS_CORE_RUN=$(metal_dir) VIEWS_CORE_SETTINGS=flow/gemm_core_1200_metal/settings.tcl || status=1; \
	if cmp -s $(BUILD)/views-1.4/gemm_core/gemm_core.lef $(BUILD)/views-1.3/gemm_core/gemm_core.lef; then \
	    echo "views-1.4: the core's abstract equals release 1.3's"; \
	else \
	    echo "FAIL views-1.4: the core's abstract differs from release 1.3's"; status=1; \
	fi; \
	$(MAKE) --no-print-directory metal-reset-ports || status=1; \
	exit $$status

metal-reset-ports:
	@status=0; \
	for corner in SS TT FF; do \
	    env CORE_SETTINGS=flow/gemm_core_1200_metal/settings.tcl CORNER=$$corner VIEWS=$(BUILD)/views-1.4 \
	        sta -threads $(THREADS) -no_splash -exit scripts/reset_ports.tcl > $(BUILD)/views-1.4/work/reset.$$corner.log 2>&1 \
	        || status=1; \
	    grep -E '^(reset|Error)' $(BUILD)/views-1.4/work/reset.$$corner.log; \
	done; \
	exit $$status

# The scan shift rule takes the cell flavours of the level it is read
# with, so it runs with the tape-out levels set.
.PHONY: metal-scan-shift
metal-scan-shift: $(metal_dir)/6_final.v metal-records
	@$(metal_make) gemm_core_1200_metal-scan-shift

# ----------------------------------------------------------------------------
# Simulator runs of release 1.4
# ----------------------------------------------------------------------------
# Every bench run with the unit checks, from random start states, with late
# synchronizers and with the pass count preset, and the four-state check on
# the patched RTL and on the changed netlist, each with its bad input.
.PHONY: metal-sim
metal-sim:
	@status=0; \
	for target in metal-bench-sim metal-random-start metal-four-state metal-four-state-x metal-late-sync \
	              metal-wrap metal-four-state-netlist metal-four-state-netlist-bad; do \
	    $(MAKE) --no-print-directory $$target || { status=1; echo "FAIL $$target"; }; \
	done; \
	exit $$status
