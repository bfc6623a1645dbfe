# METAL-ONLY RESPIN
# The respin is the FLOW_VARIANT respin in the same FLOW_WORK as the base, whose 6_final.odb it starts
# from. Synthesis of the patched RTL gives the netlist that equivalence compares the layout with.
RESPIN_MAKE := $(MAKE) --no-print-directory -f $(abspath $(firstword $(MAKEFILE_LIST)))
RESPIN_VARIANT = respin
RESPIN_BASE_VARIANT = base
RESPIN_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/heze_cfu/$(RESPIN_VARIANT)
RESPIN_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/heze_cfu/$(RESPIN_VARIANT)
RESPIN_BASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/heze_cfu/$(RESPIN_BASE_VARIANT)
RESPIN_BASE_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/heze_cfu/$(RESPIN_BASE_VARIANT)
RESPIN_SOURCE ?= $(ROOT)/build/eco/src
RESPIN_GATES ?= $(ROOT)/eco/respin_gates.tcl
RESPIN_OUT ?= $(ROOT)/build/heze_cfu_eco
RESPIN_VERIFY ?= $(RESPIN_OUT)/verify
RESPIN_ORFS = $(ORFS) FLOW_VARIANT=$(RESPIN_VARIANT)

.PHONY: respin respin-synth respin-eco respin-layout respin-netlist respin-check-scan respin-check-xreset \
  respin-clock-report respin-check-floorplan respin-gates-check-bad

# STAGES
respin-synth: design-files
	@for file in $(DESIGN_FILES); do \
	  test -f $(RESPIN_SOURCE)/$$file || { echo "no patched source $(RESPIN_SOURCE)/$$file"; exit 1; }; \
	done
	rm -f $(RESPIN_RESULTS)/1_*
	$(RESPIN_ORFS) VERILOG_FILES="$(addprefix $(RESPIN_SOURCE)/,$(DESIGN_FILES))" synth

# The spare cells are connected on the base's routed database and the changed nets routed again; the
# gate count is checked before the report and GDS are made from it.
respin-eco: design-files
	@test -f $(RESPIN_BASE_RESULTS)/6_final.odb || { echo "no base database $(RESPIN_BASE_RESULTS)/6_final.odb"; exit 1; }
	rm -f $(RESPIN_RESULTS)/6_1_fill.odb $(RESPIN_RESULTS)/6_final.odb $(RESPIN_RESULTS)/6_final.gds \
	  $(RESPIN_REPORTS)/spare_use.tsv
	$(RESPIN_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/respin_eco.tcl RUN_LOG_NAME_STEM=6_0_respin_eco \
	  RESPIN_BASE_VARIANT=$(RESPIN_BASE_VARIANT) RESPIN_GATES=$(RESPIN_GATES)
	python3 $(ROOT)/scripts/respin_gates_check.py $(RESPIN_REPORTS)/spare_use.tsv
	cp $(RESPIN_BASE_RESULTS)/6_final.sdc $(RESPIN_RESULTS)/6_final.sdc
	$(RESPIN_ORFS) do-6_report do-gds

# A record with 30 gates in one change must fail.
respin-gates-check-bad:
	python3 $(ROOT)/scripts/respin_gates_check.py $(ROOT)/tests/cases/respin_gates_over_limit.tsv --expect-fail

respin-layout:
	mkdir -p $(RESPIN_OUT)
	cp $(RESPIN_RESULTS)/1_2_yosys.v $(RESPIN_OUT)/synth.v
	cp $(RESPIN_RESULTS)/6_final.odb $(RESPIN_OUT)/final.odb
	cp $(RESPIN_RESULTS)/6_final.gds $(RESPIN_OUT)/final.gds
	cp $(RESPIN_REPORTS)/spare_use.tsv $(RESPIN_OUT)/spare_use.tsv

respin:
	$(RESPIN_MAKE) respin-synth
	$(RESPIN_MAKE) respin-eco
	$(RESPIN_MAKE) respin-layout

# OWN CHECKS ON THE RESPIN
# The base targets run on the respin's layout. The scan chains are the base's, since the spare flop
# keeps its place in its chain.
respin-netlist:
	$(RESPIN_MAKE) final-netlist HANDOFF=$(RESPIN_OUT) VERIFY_WORK=$(RESPIN_VERIFY)

respin-check-scan: respin-netlist
	$(RESPIN_MAKE) check-scan VERIFY_WORK=$(RESPIN_VERIFY) SCAN_NETLIST=$(RESPIN_VERIFY)/final/final.v \
	  SCAN_CHAINS=$(RESPIN_VERIFY)/final/scan_chains.txt

respin-check-xreset: respin-netlist
	$(RESPIN_MAKE) check-xreset VERIFY_WORK=$(RESPIN_VERIFY) XRESET_NETLIST=$(RESPIN_VERIFY)/final/final.v

respin-clock-report: design-files
	@for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    $(RESPIN_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_6_final_$${mode}_$$corner \
	      CLOCK_DB=$(RESPIN_RESULTS)/6_final.odb CLOCK_MODE=$$mode CORNERS=$$corner \
	      TYP_LIB_FILES="$(TYP_LIBS)" || exit 1; \
	  done; \
	done
	@grep -h "^FAIL\|^PASS" $(RESPIN_REPORTS)/clock_6_final_*.txt
	@! grep -q "^FAIL" $(RESPIN_REPORTS)/clock_6_final_*.txt

# The floorplan is the base's, so the check reads the base's netlist and outline report. The check is
# written for a placed database: on a final one, the base's as well as the respin's, it fails on the hold
# delay cells (taken for flops without scan), on the spare share (fill counts as cell area), and on the
# keep-outs and capture registers, which the base layout predates.
respin-check-floorplan:
	$(RESPIN_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=respin_check_floorplan \
	  CHECK_DB=$(RESPIN_RESULTS)/6_final.odb CHECK_NETLIST=$(RESPIN_BASE_RESULTS)/1_2_yosys.v \
	  CHECK_OUTLINE=$(RESPIN_BASE_REPORTS)/outline.txt
