# RESPIN COMPARISON
# The metal-only respin hands off beside the base. Paths in the reports are given from the repository root.
RESPIN_OUT ?= $(ROOT)/build/heze_cfu_eco
SPARE_USE ?= $(RESPIN_OUT)/spare_use.tsv
COMPARE_WORK = $(ROOT)/build/compare
LAYER_TABLE = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp
GDS_EXCERPT ?= $(ROOT)/runs/gds_compare.txt
SPARE_MAP ?= $(ROOT)/runs/spare_map

.PHONY: gds-compare test-gds-compare spare-map

# Fails on a change below Metal1 or a moved device cell. runs/gds_compare.txt keeps the layers that changed.
gds-compare:
	mkdir -p $(COMPARE_WORK)
	cd $(ROOT) && $(PYTHON_EXE) scripts/gds_compare.py $(HANDOFF)/final.gds $(RESPIN_OUT)/final.gds \
	  --layers $(LAYER_TABLE) --threads $(NUM_CORES) --report $(COMPARE_WORK)/gds_compare.txt \
	  --excerpt $(GDS_EXCERPT)

# The base GDS against itself, against spoiled copies and against a missing file.
test-gds-compare:
	PYTHON_EXE=$(PYTHON_EXE) NUM_CORES=$(NUM_CORES) $(ROOT)/tests/gds_compare_fails.sh $(HANDOFF)/final.gds \
	  $(COMPARE_WORK)/fails

# runs/spare_map.rst and runs/spare_map.png, from both final databases and the spare-use record of the respin.
spare-map:
	mkdir -p $(COMPARE_WORK)
	rm -f $(COMPARE_WORK)/base_spares.tsv $(COMPARE_WORK)/respin_spares.tsv
	cd $(COMPARE_WORK) && SPARE_DB=$(HANDOFF)/final.odb SPARE_DUMP=base_spares.tsv \
	  openroad -threads 1 -no_init -exit $(ROOT)/scripts/spare_map.tcl
	cd $(COMPARE_WORK) && SPARE_DB=$(RESPIN_OUT)/final.odb SPARE_DUMP=respin_spares.tsv \
	  openroad -threads 1 -no_init -exit $(ROOT)/scripts/spare_map.tcl
	cd $(ROOT) && $(PYTHON_EXE) scripts/spare_map.py --base $(COMPARE_WORK)/base_spares.tsv \
	  --respin $(COMPARE_WORK)/respin_spares.tsv --use $(SPARE_USE) --table $(SPARE_MAP).rst \
	  --picture $(SPARE_MAP).png
