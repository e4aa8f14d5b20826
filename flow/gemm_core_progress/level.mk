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
# The copy is made anew in a scratch folder and replaces the old one only
# where a file's content differs, so that the stage keys see content only.
progress-sources:
	@rm -rf $(progress_dir)/src.new
	@mkdir -p $(progress_dir)/src.new
	@cp -r rtl tb $(progress_dir)/src.new/
	@for patch in $(progress_patches); do \
	    patch -s -p1 -d $(progress_dir)/src.new < $$patch \
	        || { echo "FAIL $$patch does not apply to the frozen sources"; exit 1; }; \
	done
	@find $(progress_dir)/src.new -name '*.orig' -delete
	@mkdir -p $(progress_src)
	@rsync -a --checksum --delete $(progress_dir)/src.new/ $(progress_src)/
	@rm -rf $(progress_dir)/src.new
	@echo "== $(PROGRESS) sources: $(words $(progress_patches)) patches applied"

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
SYNTH_ONLY       += gemm_core_progress
$(progress_dir)/1_synth.key: progress-sources build/gemm_core/tile_views/gemm_tile_ss.lib
