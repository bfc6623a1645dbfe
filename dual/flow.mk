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

# CI does not place the derivative, so its early run reads the synthesized netlist.
.PHONY: dual-early

dual-early: dual-synth
	cd $(ROOT) && signoff run signoff/heze_cfu_dual.toml --early build/heze_cfu_dual/synth.v \
	  --out build/signoff/heze_cfu_dual_early

# SIGN-OFF
# From the derivative's sources to GDS, then the project's own checks and hand-off views (the base's targets,
# on the derivative's folders), and the sign-off command. A failing check or sign-off does not stop the run;
# each is written to DUAL_FAILURES, and the run fails at the end. signoff-dual-from-eco starts from the routed
# database.
DUAL_FAILURES = $(ROOT)/build/dual/flow/own_check_failures.txt

.PHONY: signoff-dual signoff-dual-from-eco signoff-dual-tail

signoff-dual: dual-source
	$(DUAL_MAKE) place
	$(DUAL_MAKE) backend
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile signoff-dual-tail

signoff-dual-from-eco: dual-source
	@for stage in eco finish gds layout; do \
	  $(DUAL_MAKE) $$stage || exit 1; \
	done
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile signoff-dual-tail

signoff-dual-tail:
	rm -f $(DUAL_FAILURES)
	$(DUAL_MAKE) base-checks
	cd $(ROOT) && signoff run signoff/heze_cfu_dual.toml -j $(NUM_CORES) || echo "signoff heze_cfu_dual" >> $(DUAL_FAILURES)
	@if [ -s $(DUAL_FAILURES) ]; then echo "failed:"; cat $(DUAL_FAILURES); exit 1; fi

# PICTURES
.PHONY: dual-pictures

dual-pictures:
	$(DUAL_MAKE) placed-picture PICTURE_WORK=$(ROOT)/build/dual/picture PLACED_PICTURE=$(ROOT)/runs/dual_placed.png
	$(DUAL_MAKE) routed-picture ROUTED_PICTURE=$(ROOT)/runs/dual_routed.png
