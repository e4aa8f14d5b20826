# ----------------------------------------------------------------------------
# views.mk  Hand-off views of both levels and their read-back
# ----------------------------------------------------------------------------

# The views are made from the final databases, netlists and tile views that
# the flow left in the build, and never start the flow: the levels' gds,
# netlist and gemm_tile-views targets come first, as in make signoff. A
# missing input fails its view. The core's views may be made from another
# run of the top, with that run's settings, into another hand-off folder.
HANDOFF          := $(BUILD)/views$(tag)
VIEWS_CORE_RUN      ?= $(gemm_core_run)
VIEWS_CORE_SETTINGS ?= flow/$(gemm_core_level)/settings.tcl
handoff_tile      = $(HANDOFF)/gemm_tile
handoff_core      = $(HANDOFF)/gemm_core
handoff_work      = $(HANDOFF)/work
handoff_modes     = func capture shift
handoff_corners   = ss tt ff
handoff_openroad  = openroad -threads $(THREADS) -no_init -no_splash -exit
handoff_sta       = sta -threads $(THREADS) -no_splash -exit

# handoff_value EXPRESSION: a Tcl expression on the core's settings
handoff_value     = $(shell printf '%s\n' 'source $(VIEWS_CORE_SETTINGS)' \
                        'source flow/common/platform.tcl' 'puts [$(1)]' | tclsh)

.PHONY: views views-readback

# ----------------------------------------------------------------------------
# Inputs from the flow
# ----------------------------------------------------------------------------
# handoff_copy SOURCE TARGET: TARGET takes SOURCE's content where the two
# differ, so that its date moves exactly then.
define handoff_copy
$(2): FORCE
	@mkdir -p $$(@D)
	@test -s $(1) || { echo "FAIL no $(1)"; exit 1; }
	@cmp -s $(1) $$@ || { cp $(1) $$@; echo "== hand-off $$(@F)"; }
endef

# handoff_stamp SOURCE STAMP: STAMP holds SOURCE's hash, rewritten only when
# it changes, for views written from a database that is not itself handed
# off.
define handoff_stamp
$(2): FORCE
	@mkdir -p $$(@D)
	@test -s $(1) || { echo "FAIL no $(1)"; exit 1; }
	@hash=$$$$(sha256sum $(1) | cut -d ' ' -f 1); \
	    [ "$$$$hash" = "$$$$(cat $$@ 2>/dev/null)" ] || echo $$$$hash > $$@
endef

$(eval $(call handoff_copy,$(gemm_tile_run)/6_final.gds,$(handoff_tile)/gemm_tile.gds))
$(eval $(call handoff_copy,$(gemm_tile_run)/6_final.v,$(handoff_tile)/gemm_tile.v))
$(eval $(call handoff_copy,$(gemm_tile_run)/6_final.spef,$(handoff_tile)/gemm_tile.spef))
$(eval $(call handoff_copy,$(gemm_tile_views)/gemm_tile.lef,$(handoff_tile)/gemm_tile.lef))
$(foreach corner,$(handoff_corners),\
    $(eval $(call handoff_copy,$(gemm_tile_views)/gemm_tile_$(corner).lib,$(handoff_tile)/gemm_tile_$(corner).lib)))
$(eval $(call handoff_copy,$(VIEWS_CORE_RUN)/6_final.gds,$(handoff_core)/gemm_core.gds))
$(eval $(call handoff_copy,$(VIEWS_CORE_RUN)/6_final.v,$(handoff_core)/gemm_core.v))

$(eval $(call handoff_stamp,$(gemm_tile_run)/6_final.odb,$(handoff_work)/gemm_tile.odb.sha256))
$(eval $(call handoff_stamp,$(VIEWS_CORE_RUN)/6_final.odb,$(handoff_work)/gemm_core.odb.sha256))
$(eval $(call handoff_stamp,$(VIEWS_CORE_RUN)/6_final.def,$(handoff_work)/gemm_core.def.sha256))

# ----------------------------------------------------------------------------
# Top parasitics
# ----------------------------------------------------------------------------
# OpenROAD extracts the routed top, as it does the tile for its views, and
# reads the tile abstract that the top was routed with from its run folder.
$(handoff_core)/gemm_core.spef: $(handoff_work)/gemm_core.def.sha256 scripts/write_spef.tcl scripts/read_layout.tcl \
        $(VIEWS_CORE_SETTINGS)
	@echo "== gemm_core hand-off parasitics"
	@env SETTINGS=$(VIEWS_CORE_SETTINGS) RUN_DIR=$(VIEWS_CORE_RUN) CHECK_DEF=$(VIEWS_CORE_RUN)/6_final.def SPEF=$@ \
	    $(handoff_openroad) scripts/write_spef.tcl > $(handoff_work)/gemm_core.spef.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(handoff_work)/gemm_core.spef.log; exit 1; }

# ----------------------------------------------------------------------------
# Top abstract and timing views
# ----------------------------------------------------------------------------
# One corner in each session, on the tiles' hand-off views of that corner.
# The bound on the resets ignores clock latency, so the tree's insertion in
# a reset arc is optimism. A core whose settings set views(reset_arcs) to
# ideal writes those arcs from ideal clocks (run reset_views), and its
# read-back checks both reset ports against its own timing.
handoff_ideal_resets := $(call handoff_value,expr {[info exists views(reset_arcs)] && $$views(reset_arcs) eq "ideal"})
handoff_core_script   = $(if $(filter 1,$(handoff_ideal_resets)),scripts/reset_view_trial.tcl,flow/gemm_core/views.tcl)

handoff_core_inputs = $(handoff_work)/gemm_core.odb.sha256 $(handoff_core)/gemm_core.spef \
                      $(handoff_core_script) $(VIEWS_CORE_SETTINGS) flow/common/platform.tcl \
                      constraints/gemm_core.sdc $(PNR_VIEWS)

define handoff_core_view
	@echo "== gemm_core hand-off views at $(1)"
	@env SETTINGS=$(VIEWS_CORE_SETTINGS) VIEWS_DIR=$(handoff_core) WORK_DIR=$(handoff_work) CORNER=$(1) \
	    CORE_DB=$(VIEWS_CORE_RUN)/6_final.odb CORE_SPEF=$(handoff_core)/gemm_core.spef TILE_VIEWS=$(handoff_tile) \
	    VIEWS_SETTINGS=$(PNR_VIEWS) THREADS=$(THREADS) SIGNOFF_MODE=func \
	    $(PNR_RUN) $(handoff_core_script) > $(handoff_work)/gemm_core.views.$(1).log 2>&1 \
	    || { tail -n 30 $(handoff_work)/gemm_core.views.$(1).log; exit 1; }
endef

# The layout tool cannot leave the keep-out open in the abstract. It closes
# each layer in use with one rectangle over the outline, or in its other
# modes copies the DEF's keep-out blockages in on M1 to M5, and it writes no
# footprint. open_keepout.tcl therefore cuts the keep-out out of the layers
# below M6 and adds the footprint.
$(handoff_core)/gemm_core_ss.lib $(handoff_core)/gemm_core.lef &: $(handoff_core_inputs) $(handoff_tile)/gemm_tile_ss.lib \
        flow/gemm_core/open_keepout.tcl
	$(call handoff_core_view,SS)
	@env SETTINGS=$(VIEWS_CORE_SETTINGS) LEF_IN=$(handoff_work)/gemm_core.tool.lef LEF_OUT=$(handoff_core)/gemm_core.lef \
	    tclsh flow/gemm_core/open_keepout.tcl || { rm -f $(handoff_core)/gemm_core.lef; exit 1; }

$(handoff_core)/gemm_core_tt.lib: $(handoff_core_inputs) $(handoff_tile)/gemm_tile_tt.lib
	$(call handoff_core_view,TT)

$(handoff_core)/gemm_core_ff.lib: $(handoff_core_inputs) $(handoff_tile)/gemm_tile_ff.lib
	$(call handoff_core_view,FF)

# ----------------------------------------------------------------------------
# Flat top netlist
# ----------------------------------------------------------------------------
$(handoff_core)/gemm_core_flat.v: $(handoff_tile)/gemm_tile.v $(handoff_core)/gemm_core.v scripts/write_flat_netlist.tcl
	@echo "== gemm_core hand-off flat netlist"
	@env TILE_NETLIST=$(handoff_tile)/gemm_tile.v CORE_NETLIST=$(handoff_core)/gemm_core.v NETLIST=$@ \
	    $(PNR_RUN) scripts/write_flat_netlist.tcl > $(handoff_work)/gemm_core_flat.v.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(handoff_work)/gemm_core_flat.v.log; exit 1; }

# ----------------------------------------------------------------------------
# Constraints in each mode
# ----------------------------------------------------------------------------
# handoff_sdc LEVEL DATABASE SETTINGS EXTRA: the level's constraints as
# applied to its routed database, one mode in each session
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_%.sdc: $(handoff_work)/$(1).odb.sha256 $(HANDOFF)/$(1)/$(1).spef $(4) \
        scripts/write_sdc.tcl constraints/$(1).sdc $(3) $(PNR_VIEWS)
	@echo "== $(1) hand-off constraints, $$* mode"
	@env SETTINGS=$(3) LAYOUT_DB=$(2) SPEF=$(HANDOFF)/$(1)/$(1).spef TILE_VIEWS=$(handoff_tile) \
	    MODE=$$* SDC=$$@ VIEWS_SETTINGS=$(PNR_VIEWS) THREADS=$(THREADS) \
	    $(PNR_RUN) scripts/write_sdc.tcl > $(handoff_work)/$(1)_$$*.sdc.log 2>&1 \
	    || { rm -f $$@; tail -n 20 $(handoff_work)/$(1)_$$*.sdc.log; exit 1; }
endef

$(eval $(call handoff_sdc,gemm_tile,$(gemm_tile_run)/6_final.odb,flow/$(gemm_tile_level)/settings.tcl))
$(eval $(call handoff_sdc,gemm_core,$(VIEWS_CORE_RUN)/6_final.odb,$(VIEWS_CORE_SETTINGS),\
    $(foreach corner,$(handoff_corners),$(handoff_tile)/gemm_tile_$(corner).lib)))

# ----------------------------------------------------------------------------
# All views
# ----------------------------------------------------------------------------
handoff_views = $(addprefix $(handoff_tile)/gemm_tile,.gds .lef .v .spef \
                    $(foreach corner,$(handoff_corners),_$(corner).lib) $(foreach mode,$(handoff_modes),_$(mode).sdc)) \
                $(addprefix $(handoff_core)/gemm_core,.gds .lef .v _flat.v .spef \
                    $(foreach corner,$(handoff_corners),_$(corner).lib) $(foreach mode,$(handoff_modes),_$(mode).sdc))

views: $(handoff_views)
	@$(MAKE) --no-print-directory views-readback

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# The read-back takes the views as they lie in HANDOFF and builds none, so
# that a spoiled copy elsewhere can be read back as well. Every check runs,
# and any failure fails the target at the end.
# readback LOG ENVIRONMENT COMMAND FIGURES: runs COMMAND, keeps its log as
# work/readback.LOG.log, prints the lines that begin with FIGURES and the
# failures, and sets status to 1 when it failed.
readback = env $(2) $(3) > $(handoff_work)/readback.$(1).log 2>&1 || status=1; \
           grep -E '^($(4)|FAIL|Error)' $(handoff_work)/readback.$(1).log || status=1

readback_libs = $(foreach corner,$(handoff_corners),$(HANDOFF)/$(1)/$(1)_$(corner).lib)

# The core's keep-out, held in its GDS and in its abstract as KLayout reads it
readback_keepout = -rd keepout=$(call handoff_value,set floorplan(keepout)) \
    -rd keepout_layers="$(call handoff_value,set floorplan(keepout_layers))" \
    -rd signal_layers=$(call handoff_value,set design(signal_layers)) \
    -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
    -rd tech_lef=$(call handoff_value,set platform(tech_lef)) -rd lef=$(handoff_core)/gemm_core.lef

views-readback:
	@mkdir -p $(handoff_work)
	@echo "== hand-off views read back from $(HANDOFF)"
	@status=0; \
	$(call readback,abstract.gemm_tile,SETTINGS=flow/$(gemm_tile_level)/settings.tcl RUN_DIR=$(gemm_tile_run) \
	    CHECK_DEF=$(gemm_tile_run)/6_final.def LEF=$(handoff_tile)/gemm_tile.lef \
	    LIBS="$(call readback_libs,gemm_tile)",$(handoff_openroad) scripts/check_abstract.tcl,abstract|check_abstract); \
	$(call readback,abstract.gemm_core,SETTINGS=$(VIEWS_CORE_SETTINGS) RUN_DIR=$(VIEWS_CORE_RUN) \
	    CHECK_DEF=$(VIEWS_CORE_RUN)/6_final.def LEF=$(handoff_core)/gemm_core.lef \
	    LIBS="$(call readback_libs,gemm_core)",$(handoff_openroad) scripts/check_abstract.tcl,abstract|check_abstract); \
	$(call readback,gds.gemm_tile,,klayout -zz -r scripts/check_gds.py -rd design=gemm_tile \
	    -rd gds=$(handoff_tile)/gemm_tile.gds -rd def_file=$(gemm_tile_run)/6_final.def,gds|check_gds); \
	$(call readback,gds.gemm_core,,klayout -zz -r scripts/check_gds.py -rd design=gemm_core \
	    -rd gds=$(handoff_core)/gemm_core.gds -rd def_file=$(VIEWS_CORE_RUN)/6_final.def \
	    -rd block_gds=$(handoff_tile)/gemm_tile.gds $(readback_keepout),gds|check_gds); \
	for level in gemm_tile gemm_core; do \
	    for mode in $(handoff_modes); do \
	        $(call readback,$$level.$$mode,LEVEL=$$level MODE=$$mode VIEWS=$(HANDOFF),$(handoff_sta) scripts/check_handoff.tcl,handoff); \
	    done; \
	done; \
	$(call readback,flat,VIEWS=$(HANDOFF),$(handoff_sta) scripts/check_flat_netlist.tcl,flat netlist); \
	for corner in SS TT FF; do \
	    ports=$(handoff_work)/liberty.$$corner.ports; \
	    rm -f $$ports; \
	    $(call readback,liberty.own.$$corner,SIDE=own CORNER=$$corner VIEWS=$(HANDOFF) PORTS=$$ports \
	        SCRATCH=$(handoff_work),$(handoff_sta) scripts/check_core_liberty.tcl,core own); \
	    $(call readback,liberty.view.$$corner,SIDE=view CORNER=$$corner VIEWS=$(HANDOFF) PORTS=$$ports \
	        SCRATCH=$(handoff_work),$(handoff_sta) scripts/check_core_liberty.tcl,core view|worst|port ); \
	    $(if $(filter 1,$(handoff_ideal_resets)),$(call readback,reset.$$corner,CORE_SETTINGS=$(VIEWS_CORE_SETTINGS) \
	        CORNER=$$corner VIEWS=$(HANDOFF),$(handoff_sta) scripts/reset_ports.tcl,reset ); \
	    $(call readback,reset_view.$$corner,CORE_SETTINGS=$(VIEWS_CORE_SETTINGS) CORNER=$$corner VIEWS=$(HANDOFF) \
	        PORTS=$$ports SCRATCH=$(handoff_work),$(handoff_sta) scripts/reset_view_check.tcl,reset (view|port));) \
	done; \
	[ $$status = 0 ] && echo "views-readback: every view of $(HANDOFF) read back" || echo "FAIL views-readback"; \
	exit $$status
