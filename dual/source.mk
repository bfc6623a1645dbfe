# DUAL-ENGINE DERIVATIVE, SOURCES, FUNCTION AND PROBE
# The derivative's sources are the frozen ones with the respin's patches and the derivative's own applied, in
# build/dual/src. Its default engine count is two, so signoff runs it with no parameter override.
DUAL_SOURCE = $(ROOT)/build/dual/src
DUAL_STAMP = $(ROOT)/build/dual/src.sha256
DUAL_PATCHES ?= $(ECO_PATCHES) $(addprefix $(ROOT)/dual/,rtl.patch bench.patch model.patch cases.patch doc.patch)
DUAL_PROBE = python3 $(ROOT)/tests/dual_probe/run.py -j $(NUM_CORES)

.PHONY: dual-source dual-function dual-probe dual-probe-bad

dual-source:
	$(call patched_copy,$(DUAL_SOURCE),$(DUAL_STAMP),$(DUAL_PATCHES))

dual-function: dual-source
	cd $(ROOT) && signoff run signoff/heze_cfu_dual.toml --only design,bench --out build/signoff/dual_function -j $(NUM_CORES)

# Engine order, a full queue, long stalls of rec_ready and a core reset with both engines at work, seen by a probe
# around the bench
dual-probe: dual-source
	$(DUAL_PROBE) --work $(ROOT)/build/dual/probe

# The same runs on the respin's one-engine RTL, which must fail
dual-probe-bad: dual-source eco-source
	$(DUAL_PROBE) --rtl $(ROOT)/build/eco/src/design.json --work $(ROOT)/build/dual/probe_bad --expect-fail

# Sustained cluster interval with one, two and three engines, for every cluster size with and without refits
DUAL_PACE = python3 $(ROOT)/tests/dispatch_pace/run.py -j $(NUM_CORES)

.PHONY: dual-pace dual-pace-bad

dual-pace: dual-source
	$(DUAL_PACE) --work $(ROOT)/build/dual/pace

# The respin's dispatcher, with its strip buffer of 24 entries at every engine count, must miss with long clusters
dual-pace-bad: dual-source eco-source
	$(DUAL_PACE) --rtl $(ROOT)/build/eco/src/design.json --engines 2,3 --sizes 8,16 --work $(ROOT)/build/dual/pace_bad \
	  --expect-fail
