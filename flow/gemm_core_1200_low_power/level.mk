# ----------------------------------------------------------------------------
# level.mk  Core of the power-recovery build
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# Release 1.1's and release 1.4's patches, then the power measures, on a copy
# made anew in a scratch folder, which replaces the old copy only where a
# file's content differs, so that the stage keys see content only.
LOW_POWER             := gemm_core_1200_low_power
low_power_dir          = $(BUILD)/gemm_core_1200_low_power
low_power_src          = $(low_power_dir)/src
low_power_patches      = $(sort $(wildcard eco/progress/*.patch)) $(sort $(wildcard eco/metal/*.patch)) \
                         $(sort $(wildcard eco/low_power/*.patch))

.PHONY: low-power-sources

low-power-sources:
	@mkdir -p $(low_power_dir) $(low_power_src)
	@scratch=$$(mktemp -d $(low_power_dir)/src.new.XXXXXX); \
	cp -r rtl tb $$scratch/; \
	for patch in $(low_power_patches); do \
	    patch -s -p1 -d $$scratch < $$patch \
	        || { rm -rf $$scratch; echo "FAIL $$patch does not apply"; exit 1; }; \
	done; \
	find $$scratch -name '*.orig' -delete; \
	rsync -a --checksum --delete $$scratch/ $(low_power_src)/; \
	status=$$?; rm -rf $$scratch; exit $$status
	@echo "== $(LOW_POWER) sources: $(words $(low_power_patches)) patches applied"
