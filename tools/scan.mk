# ----------------------------------------------------------------------------
# scan.mk  Simulator run of the scan shift through a level's chains
# ----------------------------------------------------------------------------

SCAN_MODELS  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SOURCES = $(addprefix $(SCAN_MODELS)/asap7sc7p5t_,AO_RVT_TT_201020.v OA_RVT_TT_201020.v \
                   SIMPLE_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)
SCAN_SEED   ?= 1

# scan_shift_rules LEVEL NETLIST CHAINS SUFFIXES [BENCH] [SOURCES]:
# LEVEL-scan-shift runs the shift bench on NETLIST with the lengths and
# inversions of the chain table CHAINS, and the kit's combinational models
# copied for each flavour suffix. BENCH is the bench's module in
# scripts/BENCH.sv (scan_shift_tb), and SOURCES are the netlists and models
# of the blocks that NETLIST holds. LEVEL_SCAN_NETLIST and LEVEL_SCAN_CHAINS
# name other files. The target passes only where the simulator exits 0 and
# BENCH PASS is the last line.
define scan_shift_rules
$(1)_SCAN_NETLIST ?= $(2)
$(1)_SCAN_CHAINS  ?= $(3)
$(1)_SCAN_DIR     ?= $(dir $(2))scan

.PHONY: $(1)-scan-shift
$(1)-scan-shift: $$($(1)_SCAN_NETLIST) $$($(1)_SCAN_CHAINS) scripts/$(or $(5),scan_shift_tb).sv scripts/scan_cells.v sim-tool
	@echo "== $(1) scan shift of $$($(1)_SCAN_NETLIST)"
	@mkdir -p $$($(1)_SCAN_DIR)
	@tclsh scripts/scan_library.tcl $$($(1)_SCAN_DIR)/cells.v "$(4)" $(SCAN_SOURCES)
	@log=$$($(1)_SCAN_DIR)/scan_shift.log; \
	$(SIM) sim --threads $(SIM_THREADS) --cache $$($(1)_SCAN_DIR)/cache -nospecify \
	    --top $(or $(5),scan_shift_tb) scripts/$(or $(5),scan_shift_tb).sv scripts/scan_cells.v \
	    $$($(1)_SCAN_DIR)/cells.v $$($(1)_SCAN_NETLIST) $(6) \
	    $$$$(awk 'NR > 1 { printf "+length%d=%d +inverted%d=%d ", $$$$1, $$$$4, $$$$1, $$$$5 == "yes" }' $$($(1)_SCAN_CHAINS)) \
	    +seed=$(SCAN_SEED) > $$$$log 2>&1; \
	status=$$$$?; \
	grep '^chain' $$$$log; \
	last=$$$$(grep -v '^[[:space:]]*$$$$' $$$$log | tail -n 1); \
	if [ $$$$status -eq 0 ] && [ "$$$$last" = "BENCH PASS" ]; then \
	    echo "pass $(1) scan shift"; \
	else \
	    tail -n 8 $$$$log; echo "FAIL $(1) scan shift (log $$$$log)"; exit 1; \
	fi
endef
