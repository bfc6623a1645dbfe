# DUAL-ENGINE DERIVATIVE, SOURCES AND FUNCTION
# The derivative's sources are the frozen ones with the respin's patches and the derivative's own applied, in
# build/dual/src. Its default engine count is two, so signoff runs it with no parameter override.
DUAL_SOURCE = $(ROOT)/build/dual/src
DUAL_STAMP = $(ROOT)/build/dual/src.sha256
DUAL_PATCHES ?= $(ECO_PATCHES) $(addprefix $(ROOT)/dual/,rtl.patch bench.patch)

.PHONY: dual-source dual-function

dual-source:
	$(call patched_copy,$(DUAL_SOURCE),$(DUAL_STAMP),$(DUAL_PATCHES))

dual-function: dual-source
	cd $(ROOT) && signoff run signoff/heze_cfu_dual.toml --only design,bench --out build/signoff/dual_function -j $(NUM_CORES)
