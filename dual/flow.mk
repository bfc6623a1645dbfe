# DUAL-ENGINE DERIVATIVE, FLOW
# The base targets, run on the derivative's sources with its own settings and folders. A target of the base
# is also reached as DUAL_MAKE TARGET, for example make dual-run TARGET=check-timing.
DUAL_MAKE = $(MAKE) --no-print-directory -f $(ROOT)/Makefile DESIGN_JSON=$(DUAL_SOURCE)/design.json \
  FLOW_CONFIG=$(ROOT)/flow/dual.mk FLOW_WORK=$(ROOT)/build/dual/flow HANDOFF=$(ROOT)/build/heze_cfu_dual \
  VERIFY_WORK=$(ROOT)/build/dual/verify LEVEL=heze_cfu_dual EARLY_OUT=build/signoff/heze_cfu_dual_early

.PHONY: dual-synth dual-place dual-ci dual-backend dual-handoff dual-run

dual-synth: dual-source
	$(DUAL_MAKE) synth

dual-place: dual-source
	$(DUAL_MAKE) place

dual-ci: dual-source
	$(DUAL_MAKE) ci

dual-backend: dual-source
	$(DUAL_MAKE) backend

dual-handoff: dual-source
	$(DUAL_MAKE) handoff

dual-run: dual-source
	$(DUAL_MAKE) $(TARGET)
