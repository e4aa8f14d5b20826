# ----------------------------------------------------------------------------
# tools.mk  Commands of the synthesis, layout and equivalence tools
# ----------------------------------------------------------------------------

# Thread count of every tool run, fixed so that runs repeat
THREADS       ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH          = gatesyn
SYNTH_RUN      = $(SYNTH) tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
PNR            = laypnr
PNR_RUN        = $(PNR) -threads $(THREADS) -no_splash -exit
PNR_VERSION   := $(shell $(PNR) --version 2>/dev/null)
PNR_HOOKS      = tools/hooks
PNR_VIEWS      = tools/views.tcl

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV          = eqcheck
EQUIV_RUN      = $(EQUIV) --config
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Presence
# ----------------------------------------------------------------------------
.PHONY: tools
tools:
	@for tool in $(SYNTH) $(PNR) $(EQUIV); do \
	    command -v $$tool >/dev/null || { echo "FAIL $$tool is not installed"; exit 1; }; \
	done
