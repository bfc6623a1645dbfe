# PRODUCTION REVISION, FUNCTION
# The frozen sources stay as they are. make eco-source copies them to build/eco/src and applies the patches
# there. The copy is redone when the content of the patches or of the frozen sources changes, not their dates.
ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
NUM_CORES ?= 4

ECO_SOURCE = $(ROOT)/build/eco/src
ECO_STAMP = $(ROOT)/build/eco/src.sha256
ECO_COPIED = rtl tb model tests/cases doc design.json
ECO_PATCHES ?= $(addprefix $(ROOT)/eco/,rtl.patch doc.patch model.patch bench.patch cases.patch)
ECO_BASE_BENCH = python3 $(ROOT)/eco/base_bench.py --root $(ROOT) -j $(NUM_CORES)

.PHONY: eco-source eco-function eco-base-bench eco-base-bench-bad

# A hunk that needs fuzz or cannot be placed fails. One found at another line number by its exact context is
# taken, since other notes may grow above the changed lines. Arguments: the copy, its stamp, the patches.
define patched_copy
	@cd $(ROOT) && digest=$$( { cat $(3); find $(ECO_COPIED) -type f | sort | xargs sha256sum; } | sha256sum ) && \
	if [ -d $(1) ] && [ "$$digest" = "$$(cat $(2) 2>/dev/null)" ]; then \
	  echo "$@: $(1) is current"; exit 0; \
	fi && \
	rm -rf $(1) $(2) && mkdir -p $(1)/tests && \
	cp -r rtl tb model doc design.json $(1)/ && cp -r tests/cases $(1)/tests/ && \
	for patch in $(3); do \
	  echo "$@: $$patch"; \
	  output=$$(patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(1) -i $$patch 2>&1); status=$$?; \
	  echo "$$output" | sed 's/^/  /'; \
	  if [ $$status -ne 0 ] || echo "$$output" | grep -qi "fuzz\|failed\|reject"; then \
	    echo "$@: $$patch does not apply exactly"; exit 1; \
	  fi; \
	done && \
	(cd $(1) && python3 model/gen_cases.py --check) && \
	echo "$$digest" > $(2)
endef

eco-source:
	$(call patched_copy,$(ECO_SOURCE),$(ECO_STAMP),$(ECO_PATCHES))

# The design and bench checks on the patched copy
eco-function: eco-source
	cd $(ROOT) && signoff run signoff/heze_cfu_eco.toml --only design,bench --out build/signoff/eco_function -j $(NUM_CORES)

# The frozen bench and cases on the patched RTL. Every difference must be one that the patched model predicts.
eco-base-bench: eco-source
	$(ECO_BASE_BENCH) --work $(ROOT)/build/eco/base_bench

# The same with one predicted difference left out of the list, which must fail.
eco-base-bench-bad: eco-source
	$(ECO_BASE_BENCH) --work $(ROOT)/build/eco/base_bench_bad --drop-one --expect-fail
