# ----------------------------------------------------------------------------
# settings.tcl  Core settings of the power-recovery build with the data-port
#               and pass-count mend
# ----------------------------------------------------------------------------

source flow/gemm_core_1200_low_power/settings.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The patched copy of release 1.6, written by make mend-sources. The tile is
# release 1.5's, whose RTL the mend leaves as it is.
set synth(sources)     {build/gemm_core_1200_low_power_mend/src/rtl/core/*.v
                        build/gemm_core_1200_low_power_mend/src/rtl/lib/*.v}
set synth(include)     {build/gemm_core_1200_low_power_mend/src/rtl}
