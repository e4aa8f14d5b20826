# ----------------------------------------------------------------------------
# settings.tcl  Release 1.7: the data-port ready and pass-count mend on the
#               tape-out core, metal-only
# ----------------------------------------------------------------------------

# The change keeps every setting of release 1.4's metal-only change and
# reads its own patched copy of the RTL and its own change list.
source flow/gemm_core_1200_metal/settings.tcl

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
# Release 1.1's patches, release 1.4's and then the mend, on a copy of the
# frozen RTL
set synth(sources)     {build/gemm_core_1200_metal_mend/src/rtl/core/*.v build/gemm_core_1200_metal_mend/src/rtl/lib/*.v}
set synth(include)     {build/gemm_core_1200_metal_mend/src/rtl}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
# The list's content is read here, so the stage key follows it. The stage
# starts from release 1.4's final database, which holds release 1.4's list.
set metal(changes) tests/cases/metal_1_7.txt
set change_file    [open $metal(changes)]
set metal(list)    [read $change_file]
close $change_file
