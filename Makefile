ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# FLOW SETTINGS
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PDK_ROOT
NUM_CORES ?= 4
FLOW_WORK = $(ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/heze_cfu/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/heze_cfu/base
# Runs in another FLOW_WORK keep their hand-off files to themselves.
HANDOFF = $(if $(filter $(ROOT)/build/flow,$(FLOW_WORK)),$(ROOT)/build/heze_cfu,$(FLOW_WORK)/heze_cfu)
# Empty keeps the RTL default of the engine count.
FIT_ENGINES ?=

# The derivative's targets (dual/flow.mk) point these at its own sources, settings and folders.
DESIGN_JSON ?= $(ROOT)/design.json
FLOW_CONFIG ?= $(ROOT)/flow/config.mk
FLOW_CONFIG_FILES = $(ROOT)/flow/config.mk $(filter-out $(ROOT)/flow/config.mk,$(FLOW_CONFIG))
LEVEL ?= heze_cfu
EARLY_OUT ?= build/signoff/early

DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
TOP_PARAMETERS = $(if $(FIT_ENGINES),VERILOG_TOP_PARAMS="FIT_ENGINES $(FIT_ENGINES)")

# The flow constraints source the mode files by a path from the repository root, and Yosys's ABC hangs
# under a long TMPDIR.
ORFS = cd $(ROOT) && TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(addprefix $(ROOT)/,$(DESIGN_FILES))" $(TOP_PARAMETERS)

# STAMPS
# The build folder outlives the checkout, so a stage is redone when the content of its inputs changes, not
# their dates. Settings given on the command line count as inputs of synthesis.
STAGE_SETTINGS = FLOW_HOME=$(FLOW_HOME) FIT_ENGINES=$(FIT_ENGINES) $(sort $(filter-out FLOW_WORK=% NUM_CORES=% \
  DESIGN_JSON=% FLOW_CONFIG=% LEVEL=% EARLY_OUT=% HANDOFF=% VERIFY_WORK=% TARGET=%,$(MAKEOVERRIDES)))
STAMP = python3 $(ROOT)/flow/stamp.py --root $(ROOT) --results $(FLOW_RESULTS) --stamps $(FLOW_WORK)/stamps \
  --settings "$(STAGE_SETTINGS)" --design $(DESIGN_JSON) $(addprefix --config ,$(FLOW_CONFIG_FILES))

CHECKED_MODES = flow func shift

.PHONY: synth floorplan place check-place check-floorplan check-timing check-timing-routed test-check-floorplan early ci clean-flow \
  design-files

design-files:
	@test -n "$(DESIGN_FILES)" || { echo "$(DESIGN_JSON) lists no RTL files"; exit 1; }

# STAGES
synth: design-files
	$(STAMP) prepare synth
	$(ORFS) synth
	$(STAMP) record synth
	mkdir -p $(HANDOFF)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(HANDOFF)/synth.v

floorplan: synth
	$(STAMP) prepare floorplan
	$(ORFS) floorplan
	$(STAMP) record floorplan

# Placement ends with a check of the placed database in every mode.
place: floorplan
	$(STAMP) prepare place
	$(ORFS) place
	$(STAMP) record place
	cp $(FLOW_RESULTS)/3_place.odb $(HANDOFF)/placed.odb
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile check-place

# CHECKS
check-place:
	@for mode in $(CHECKED_MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=3_check_$$mode \
	    CHECK_SDC=constraints/heze_cfu_$$mode.sdc || exit 1; \
	done

# Setup slack at the slow corner with ideal clocks, and the cluster former's merge loop.
check-timing:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/check_timing.tcl RUN_LOG_NAME_STEM=3_check_timing

# The same on the routed database after the ECO stage, with its last round's slow-corner extraction.
check-timing-routed:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/check_timing.tcl RUN_LOG_NAME_STEM=5_check_timing \
	  CHECK_DB=$(FLOW_RESULTS)/5_route.odb CHECK_SDC=$(FLOW_RESULTS)/5_route.sdc \
	  CHECK_SPEF=$(FLOW_WORK)/objects/ihp-sg13g2/heze_cfu/base/eco_sized_slow.spef

CHECK_LOG ?= 3_check_floorplan
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$(CHECK_LOG)

# The floorplan check must fail on a placed database with one pin or one spare group moved, on a changed
# setting and on missing inputs.
test-check-floorplan:
	$(ROOT)/tests/check_floorplan_fails.sh $(FLOW_WORK)

early:
	cd $(ROOT) && signoff run signoff/$(LEVEL).toml --early $(HANDOFF)/placed.odb --out $(EARLY_OUT)

# The share of CI: the flow up to placement, its checks, the check that must fail and the early sign-off
# run.
ci: place
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile check-timing
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile check-floorplan
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile test-check-floorplan
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile early

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_WORK)/stamps

# BACK END
# The stages after placement read 3_place.odb and 3_place.sdc under FLOW_WORK, so they also run on a copy
# of a placed database in a folder of its own. Each target reruns its stages.
SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
TYP_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIBS)_typ_1p20V_25C.lib
CLOCK_STAGE ?= 6_final
CLOCK_CORNERS = slow fast typ
CLOCK_MODES = func shift

.PHONY: backend cts grt route eco finish gds layout clock-report

# From the placed database to build/heze_cfu/final.odb and final.gds, stage by stage.
backend:
	@for stage in cts grt route eco finish gds layout; do \
	  $(MAKE) --no-print-directory -f $(ROOT)/Makefile $$stage || exit 1; \
	done

cts: design-files
	$(ORFS) do-cts

# Global routing stops on overflow, so detailed routing starts only from a clean global route.
grt: design-files
	$(ORFS) do-grt

route: design-files
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Slew, capacitance and hold repaired on the extracted routed database; it reads 5_3_fillcell.odb and writes
# 5_4_eco.odb. A second round sizes cells up for setup against that round's extraction and writes 5_route.odb,
# which the finishing stages read. Both rounds route the trunk nets again from their guides: a second round
# that left them as the first round wrote them broke four of them (DRT-0206, trial P2-j).
ECO_RUN = $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_repair.tcl

eco: design-files
	rm -f $(FLOW_REPORTS)/eco_after.txt $(FLOW_REPORTS)/eco_sized.txt
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_extract ECO_STEP=extract
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco ECO_STEP=repair
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_size ECO_STEP=size
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile eco-resize
	@cat $(FLOW_REPORTS)/eco_after.txt $(FLOW_REPORTS)/eco_sized.txt

# While the sizing leaves the worst setup slack of its own extraction under the project margin, it runs
# again on its result, at most twice (run R12 of the derivative: -0.011 ns after the size round). The base
# revision's size round ends above the margin, so its layout does not change.
ECO_SETUP_MARGIN = 0.05

.PHONY: eco-resize

eco-resize: design-files
	@for round in 1 2; do \
	  setup=$$(awk '{print $$6}' $(FLOW_REPORTS)/eco_sized.txt); \
	  test -n "$$setup" || { echo "eco-resize: no setup slack in $(FLOW_REPORTS)/eco_sized.txt"; exit 1; }; \
	  awk -v slack=$$setup -v margin=$(ECO_SETUP_MARGIN) 'BEGIN { exit !(slack < margin) }' || break; \
	  echo "eco-resize: setup $$setup ns is under the margin of $(ECO_SETUP_MARGIN) ns, sizing round $$round"; \
	  $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_resize_$$round ECO_STEP=resize || exit 1; \
	done

finish: design-files
	$(ORFS) do-finish

gds: design-files
	$(ORFS) do-gds

layout:
	mkdir -p $(HANDOFF)
	cp $(FLOW_RESULTS)/6_final.odb $(HANDOFF)/final.odb
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/final.gds

# Insertion, skew, port registers, clock slew and macro hold, one session for each mode and corner.
clock-report: design-files
	@for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    $(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(CLOCK_STAGE)_$${mode}_$$corner \
	      CLOCK_DB=$(FLOW_RESULTS)/$(CLOCK_STAGE).odb CLOCK_MODE=$$mode CORNERS=$$corner \
	      TYP_LIB_FILES="$(TYP_LIBS)" || exit 1; \
	  done; \
	done
	@grep -h "^FAIL\|^PASS" $(FLOW_WORK)/reports/ihp-sg13g2/heze_cfu/base/clock_$(CLOCK_STAGE)_*.txt
	@! grep -q "^FAIL" $(FLOW_WORK)/reports/ihp-sg13g2/heze_cfu/base/clock_$(CLOCK_STAGE)_*.txt

# The flow's power estimate of one stage's database at the typical corner, with the activity of sign-off's
# workload (from a sign-off run of the same level), and its breakdown by clock-network class and unit.
POWER_STAGE ?= 4_cts
POWER_ACTIVITY ?= $(ROOT)/build/signoff/$(LEVEL)/activity/activity.tcl
POWER_INSTANCES ?=

.PHONY: power-estimate

power-estimate: design-files
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/power_estimate.tcl RUN_LOG_NAME_STEM=power_$(POWER_STAGE) \
	  POWER_DB=$(FLOW_RESULTS)/$(POWER_STAGE).odb POWER_ACTIVITY=$(POWER_ACTIVITY) CORNERS=typ \
	  TYP_LIB_FILES="$(TYP_LIBS)" POWER_OUT=$(FLOW_REPORTS)/power_$(POWER_STAGE).tsv \
	  POWER_NETS=$(FLOW_REPORTS)/power_$(POWER_STAGE)_nets.tsv
	python3 $(ROOT)/scripts/power_breakdown.py --classes $(FLOW_REPORTS)/power_$(POWER_STAGE).tsv \
	  --nets $(FLOW_REPORTS)/power_$(POWER_STAGE)_nets.tsv --activity $(POWER_ACTIVITY) --macro-liberty $(SRAM_LIBS)_typ_1p20V_25C.lib \
	  $(if $(POWER_INSTANCES),--instances $(POWER_INSTANCES)) > $(FLOW_REPORTS)/power_$(POWER_STAGE).txt
	cat $(FLOW_REPORTS)/power_$(POWER_STAGE).txt

# VERIFICATION
# The placed database and its chain report are copied before use, since a flow run may rewrite them.
VERIFY_WORK ?= $(ROOT)/build/verify
PLACED_COPY = $(VERIFY_WORK)/netlist
XRESET_NETLIST ?=
SCAN_NETLIST ?= $(PLACED_COPY)/3_place.v
SCAN_CHAINS ?= $(PLACED_COPY)/scan_chains.txt
XRESET = python3 $(ROOT)/tests/reset_xcheck/run.py --work $(VERIFY_WORK)/xreset
SCAN = python3 $(ROOT)/tests/scan_shift/run.py --work $(VERIFY_WORK)/scan --chains $(SCAN_CHAINS)

.PHONY: check-xreset check-xreset-bad placed-netlist check-scan check-scan-bad

check-xreset:
	$(XRESET) $(if $(XRESET_NETLIST),--netlist $(XRESET_NETLIST))

# The RTL with the reset of the APB request flop removed must fail.
check-xreset-bad:
	$(XRESET) --patch $(ROOT)/tests/cases/xreset_apb_req_no_reset.patch --expect-fail

placed-netlist:
	@test -f $(FLOW_RESULTS)/3_place.odb || { echo "no placed database in $(FLOW_RESULTS)"; exit 1; }
	@test $(FLOW_REPORTS)/scan_chains.txt -ot $(FLOW_RESULTS)/3_place.odb || \
	  { echo "scan_chains.txt is newer than 3_place.odb, so the flow is still placing"; exit 1; }
	mkdir -p $(PLACED_COPY)
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_REPORTS)/scan_chains.txt $(PLACED_COPY)/
	cd $(PLACED_COPY) && NETLIST_ODB=3_place.odb NETLIST_VERILOG=3_place.v \
	  openroad -threads 1 -no_init -exit $(ROOT)/tests/write_netlist.tcl

check-scan:
	$(SCAN) --netlist $(SCAN_NETLIST)

# The netlist with the scan inputs of two flops in chains 0 and 1 swapped must fail.
check-scan-bad:
	$(SCAN) --netlist $(SCAN_NETLIST) --swap --expect-fail

# TESTS
# The README's test command. CI runs it from a clean checkout.
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants

.PHONY: test test-function test-flow test-dual cases-check function

# Three independent parts run side by side: the function checks of both revisions, the base flow through
# placement with the checks on its netlist, and the derivative's function checks, probe, pace and early run.
# The patched copies are made first, since parts of more than one run read them.
test: cases-check
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile eco-source dual-source
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile -k -j3 test-function test-flow test-dual

# Each part runs its own steps one at a time: the flow's make rules for a stage's side outputs (2_1_floorplan.sdc)
# fail under a parallel make.
TEST_PART = $(MAKE) --no-print-directory -j1 -f $(ROOT)/Makefile

test-function:
	$(TEST_PART) function
	$(TEST_PART) eco-function

test-flow:
	$(TEST_PART) ci
	$(TEST_PART) check-xreset check-xreset-bad placed-netlist check-scan check-scan-bad

test-dual:
	$(TEST_PART) dual-function
	$(TEST_PART) dual-probe dual-probe-bad
	$(TEST_PART) dual-pace dual-pace-bad
	$(TEST_PART) dual-early

cases-check:
	cd $(ROOT) && python3 model/gen_cases.py --check

function:
	cd $(ROOT) && signoff run signoff/heze_cfu.toml --only $(SIGNOFF_FUNCTION) --out build/signoff/function -j $(NUM_CORES)

# DETOURS
# Routed length against the Steiner length of each two- and three-pin net of a routed database.
DETOUR_DB ?= $(FLOW_RESULTS)/5_route.odb
DETOUR_WORK = $(FLOW_WORK)/detours

.PHONY: detour-report

detour-report:
	mkdir -p $(DETOUR_WORK)
	cd $(DETOUR_WORK) && DETOUR_DB=$(DETOUR_DB) DETOUR_NETS=nets.tsv DETOUR_DEF=routed.def \
	  openroad -threads 1 -no_init -exit $(ROOT)/scripts/detour_report.tcl > detour_report.log 2>&1
	python3 $(ROOT)/scripts/detour_report.py $(DETOUR_WORK)/routed.def $(DETOUR_WORK)/nets.tsv | tee $(DETOUR_WORK)/detours.txt

# PICTURES
# runs/layout.png is made by this target from the placed database.
LEF_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
PICTURE_WORK ?= $(ROOT)/build/picture
PLACED_PICTURE ?= $(ROOT)/runs/layout.png

.PHONY: placed-picture

placed-picture:
	mkdir -p $(PICTURE_WORK)
	cp $(FLOW_RESULTS)/3_place.odb $(PICTURE_WORK)/3_place.odb
	cd $(PICTURE_WORK) && echo "read_db 3_place.odb; write_def 3_place.def" > write_def.tcl && \
	  openroad -threads 1 -no_init -exit write_def.tcl
	$(PYTHON_EXE) $(ROOT)/scripts/placed_picture.py $(PICTURE_WORK)/3_place.def $(PLACED_PICTURE) $(LEF_FILES) --width 800

# HAND-OFF VIEWS
# GDS, LEF and netlist from the final database, then parasitics and a Liberty view for each corner, and an
# SDC for each mode, each in a session of its own. REVISION = respin writes the metal-only revision's views
# from its own variant of the flow.
REVISION ?= base
HANDOFF_FOLDER_base = $(HANDOFF)
HANDOFF_FOLDER_respin = $(HANDOFF)_eco
HANDOFF_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/heze_cfu/$(REVISION)
HANDOFF_VIEWS = $(HANDOFF_FOLDER_$(REVISION))/views
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_RUN = $(ORFS) FLOW_VARIANT=$(REVISION) run RUN_SCRIPT=$(ROOT)/flow/scripts/handoff.tcl \
  HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF_VIEWS)

# The hand-off SDC is read alone, on the hand-off netlist and parasitics with the kit's LEF and Liberty.
HANDOFF_CHECK = python3 $(ROOT)/tests/handoff_sdc/run.py --views $(HANDOFF_VIEWS) \
  --work $(FLOW_WORK)/handoff_sdc_check/$(REVISION) $(addprefix --lef ,$(LEF_FILES)) \
  --slow-lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --slow-lib $(SRAM_LIBS)_slow_1p08V_125C.lib \
  --fast-lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  --fast-lib $(SRAM_LIBS)_fast_1p32V_m55C.lib

.PHONY: handoff handoff-respin check-handoff-sdc test-check-handoff-sdc

handoff: design-files
	@test -n "$(HANDOFF_FOLDER_$(REVISION))" || { echo "REVISION is base or respin, not $(REVISION)"; exit 1; }
	@test -f $(HANDOFF_RESULTS)/6_final.odb || { echo "no final database in $(HANDOFF_RESULTS)"; exit 1; }
	rm -rf $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_VIEWS)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_VIEWS)/heze_cfu.gds
	$(HANDOFF_RUN) RUN_LOG_NAME_STEM=7_handoff_views HANDOFF_STEP=views
	@for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_RUN) RUN_LOG_NAME_STEM=7_handoff_$$corner HANDOFF_STEP=corner HANDOFF_CORNER=$$corner \
	    CORNERS=$$corner TYP_LIB_FILES="$(TYP_LIBS)" || exit 1; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_RUN) RUN_LOG_NAME_STEM=7_handoff_sdc_$$mode HANDOFF_STEP=sdc HANDOFF_MODE=$$mode \
	    CORNERS="slow fast" || exit 1; \
	done
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile check-handoff-sdc test-check-handoff-sdc

handoff-respin:
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile handoff REVISION=respin

check-handoff-sdc:
	@for mode in $(HANDOFF_MODES); do $(HANDOFF_CHECK) --mode $$mode || exit 1; done

# The check must fail on a port that the netlist lacks and on an output left without its delay.
test-check-handoff-sdc:
	$(HANDOFF_CHECK) --mode func --case $(ROOT)/tests/cases/handoff_sdc_missing_port.sdc --expect hit3_valid
	$(HANDOFF_CHECK) --mode shift --case $(ROOT)/tests/cases/handoff_sdc_rec_valid_free.drop --expect unconstrained

# runs/routed.png is made by this target from the final GDS, with the platform's layer colours.
.PHONY: routed-picture

ROUTED_PICTURE ?= $(ROOT)/runs/routed.png

routed-picture:
	$(PYTHON_EXE) $(ROOT)/scripts/layout_picture.py $(HANDOFF)/final.gds $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  $(ROUTED_PICTURE) 900

# SIGN-OFF
# From a clean checkout to GDS, then the sign-off command and the project's own checks on the final layout. It
# takes hours, so CI does not run it.
FINAL_COPY = $(VERIFY_WORK)/final

.PHONY: signoff final-netlist

final-netlist:
	@test -f $(HANDOFF)/final.odb || { echo "no final database in $(HANDOFF)"; exit 1; }
	mkdir -p $(FINAL_COPY)
	cp $(HANDOFF)/final.odb $(FLOW_REPORTS)/scan_chains.txt $(FINAL_COPY)/
	cd $(FINAL_COPY) && NETLIST_ODB=final.odb NETLIST_VERILOG=final.v \
	  openroad -threads 1 -no_init -exit $(ROOT)/tests/write_netlist.tcl

# Both revisions: the base from a clean checkout to GDS, then the metal-only respin from the base's final
# database. Each revision's sign-off runs beside the other's flow (make -j2), the project's own checks run on
# both layouts, and the two GDS are compared layer by layer. signoff-from-eco does the same from the base's
# routed database, after a change that touches only the ECO stage or what follows it.
signoff: place backend
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile signoff-tail

signoff-from-eco:
	@for stage in eco finish gds layout; do \
	  $(MAKE) --no-print-directory -f $(ROOT)/Makefile $$stage || exit 1; \
	done
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile signoff-tail

.PHONY: signoff-from-eco signoff-tail base-checks respin-built signoff-base signoff-respin

# An own check or a sign-off that fails does not stop the run: each is written to OWN_FAILURES, and the run
# fails at the end, once both revisions have been signed off and compared.
OWN_FAILURES = $(FLOW_WORK)/own_check_failures.txt
OWN_CHECK = $(MAKE) --no-print-directory -f $(ROOT)/Makefile

signoff-tail:
	rm -f $(OWN_FAILURES)
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile base-checks
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile -j2 signoff-base respin-built
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile signoff-respin
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile gds-compare spare-map
	@if [ -s $(OWN_FAILURES) ]; then echo "failed:"; cat $(OWN_FAILURES); exit 1; fi

base-checks:
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile handoff
	$(OWN_CHECK) check-floorplan || echo check-floorplan >> $(OWN_FAILURES)
	$(OWN_CHECK) check-timing-routed || echo check-timing-routed >> $(OWN_FAILURES)
	$(OWN_CHECK) detour-report || echo detour-report >> $(OWN_FAILURES)
	$(OWN_CHECK) clock-report || echo clock-report >> $(OWN_FAILURES)
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile final-netlist
	$(OWN_CHECK) check-scan SCAN_NETLIST=$(FINAL_COPY)/final.v SCAN_CHAINS=$(FINAL_COPY)/scan_chains.txt || \
	  echo check-scan >> $(OWN_FAILURES)
	$(OWN_CHECK) check-scan-bad SCAN_NETLIST=$(FINAL_COPY)/final.v SCAN_CHAINS=$(FINAL_COPY)/scan_chains.txt || \
	  echo check-scan-bad >> $(OWN_FAILURES)
	$(OWN_CHECK) check-xreset XRESET_NETLIST=$(FINAL_COPY)/final.v || echo check-xreset >> $(OWN_FAILURES)

signoff-base:
	cd $(ROOT) && signoff run signoff/heze_cfu.toml -j $(NUM_CORES) || echo "signoff heze_cfu" >> $(OWN_FAILURES)

respin-built: eco-source
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile respin
	$(OWN_CHECK) respin-gates-check-bad || echo respin-gates-check-bad >> $(OWN_FAILURES)
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile handoff REVISION=respin
	$(OWN_CHECK) respin-clock-report || echo respin-clock-report >> $(OWN_FAILURES)
	$(OWN_CHECK) respin-check-scan || echo respin-check-scan >> $(OWN_FAILURES)
	$(OWN_CHECK) respin-check-xreset || echo respin-check-xreset >> $(OWN_FAILURES)
	$(OWN_CHECK) respin-check-floorplan || echo respin-check-floorplan >> $(OWN_FAILURES)

signoff-respin:
	cd $(ROOT) && signoff run signoff/heze_cfu_eco.toml -j $(NUM_CORES) --out build/signoff/heze_cfu_eco || \
	  echo "signoff heze_cfu_eco" >> $(OWN_FAILURES)

# RESPIN, COMPARISON AND MAP
include $(ROOT)/eco/source.mk
include $(ROOT)/dual/source.mk
include $(ROOT)/dual/flow.mk
include $(ROOT)/flow/respin.mk
include $(ROOT)/scripts/compare.mk
