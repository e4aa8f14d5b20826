# ----------------------------------------------------------------------------
# equiv.mk  eqcheck of a placed netlist against the RTL
# ----------------------------------------------------------------------------

EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 1800
EQUIV_JOB      = tools/equiv.yaml
comma         := ,

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
EQUIV_LEVELS               = gemm_tile gemm_tile_1200 gemm_tile_1200_spare gemm_tile_1200_low_power
EQUIV_CLOCKS_gemm_tile     = clk
EQUIV_CONSTANTS_gemm_tile  = scan_en: 0

# The RTL ties the scan outputs low, which holds only until the chains are
# stitched, so both designs are compared without them.
EQUIV_REMOVED_gemm_tile    = scan_out

# The 1200 MHz grade's tile, the same module from release 1.1's copy
EQUIV_CLOCKS_gemm_tile_1200    = $(EQUIV_CLOCKS_gemm_tile)
EQUIV_CONSTANTS_gemm_tile_1200 = $(EQUIV_CONSTANTS_gemm_tile)
EQUIV_REMOVED_gemm_tile_1200   = $(EQUIV_REMOVED_gemm_tile)

# The tape-out build's tile, with its spare cells
EQUIV_CLOCKS_gemm_tile_1200_spare    = $(EQUIV_CLOCKS_gemm_tile)
EQUIV_CONSTANTS_gemm_tile_1200_spare = $(EQUIV_CONSTANTS_gemm_tile)
EQUIV_REMOVED_gemm_tile_1200_spare   = $(EQUIV_REMOVED_gemm_tile)

# The power-recovery build's tile
EQUIV_CLOCKS_gemm_tile_1200_low_power    = $(EQUIV_CLOCKS_gemm_tile)
EQUIV_CONSTANTS_gemm_tile_1200_low_power = $(EQUIV_CONSTANTS_gemm_tile)
EQUIV_REMOVED_gemm_tile_1200_low_power   = $(EQUIV_REMOVED_gemm_tile)

# settings_value LEVEL EXPRESSION: a Tcl expression on the level's settings
settings_value = $(shell printf '%s\n' 'source flow/$(1)/settings.tcl' \
    'source flow/common/platform.tcl' 'puts [$(2)]' | tclsh)
quoted_list    = $(subst $(space),$(comma) ,$(patsubst %,'%',$(1)))

# Libraries of the level's flavours at the slow corner, by their real paths
equiv_libs     = $(shell realpath $(call settings_value,$(1),platform_libs SS [set design(flavours)]))

# ----------------------------------------------------------------------------
# Check of the last stage that global placement writes
# ----------------------------------------------------------------------------
# LEVEL-equiv runs in LEVEL/equiv under the real path of the build folder,
# with its inputs in equiv/in, since eqcheck refuses paths through a link
# and inputs in its own folder. It passes only where eqcheck ends with 0.
define equiv_rules
$(1)_EQUIV_STAGE := $(word 2,$(subst :, ,$(filter global:%,$(TARGETS_$(1)))))
$(1)_EQUIV_DIR   := $$($(1)_DIR)/equiv

.PHONY: $(1)-equiv
$(1)-equiv: $$($(1)_DIR)/$$($(1)_EQUIV_STAGE).odb
	@echo "== $(1) equivalence of $$($(1)_EQUIV_STAGE) and the RTL"
	@rm -rf $$($(1)_EQUIV_DIR)
	@mkdir -p $$($(1)_EQUIV_DIR)/in
	@cp -r $$($(1)_DIR)/1_synth.stages $$($(1)_EQUIV_DIR)/in/stages

	@env STAGE_INPUT=$$($(1)_DIR)/$$($(1)_EQUIV_STAGE).odb NETLIST=$$($(1)_EQUIV_DIR)/in/netlist.v \
	    REMOVED_PORTS="$(EQUIV_REMOVED_$(1))" \
	    $(PNR) -threads $(EQUIV_THREADS) -no_splash -exit flow/common/netlist.tcl \
	    > $$($(1)_EQUIV_DIR)/netlist.log 2>&1 \
	    || { tail -n 20 $$($(1)_EQUIV_DIR)/netlist.log; exit 1; }

	@$(SYNTH) ref --top $$(call settings_value,$(1),set design(top)) --threads $(EQUIV_THREADS) \
	    $$(addprefix --lib ,$$(call equiv_libs,$(1))) \
	    $$(addprefix -I ,$$(call settings_value,$(1),set synth(include))) \
	    $$(addprefix --remove-port ,$(EQUIV_REMOVED_$(1))) \
	    $$(addprefix -G ,$$(PARAMS)) \
	    --findings $$($(1)_EQUIV_DIR)/in/ref.findings -o $$($(1)_EQUIV_DIR)/in/ref.v \
	    $$(call settings_value,$(1),lsort [glob {*}[set synth(sources)]]) \
	    > $$($(1)_EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -n 20 $$($(1)_EQUIV_DIR)/ref.log; exit 1; }

	@sed -e "s|@TOP@|$$(call settings_value,$(1),set design(top))|" \
	    -e "s|@LIBRARIES@|$$(call quoted_list,$$(call equiv_libs,$(1)))|" \
	    -e "s|@CLOCKS@|$$(call quoted_list,$(EQUIV_CLOCKS_$(1)))|" \
	    -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS_$(1))|" \
	    -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    $(EQUIV_JOB) > $$($(1)_EQUIV_DIR)/job.yaml

	@cd "$$$$(realpath $$($(1)_EQUIV_DIR))" && { \
	    $(EQUIV_RUN) job.yaml > eqcheck.out 2>&1; \
	    status=$$$$?; \
	    grep -q 'Verdict:' eqcheck.out \
	        && sed -n -E 's/^.*\] ((Found difference for|Verdict:).*)/\1/p' eqcheck.out \
	        || tail -n 20 eqcheck.out; \
	    exit $$$$status; }
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_rules,$(level))))
