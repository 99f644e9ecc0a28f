# Release 1.2: functional ECO on the release 1.1 layout
#
# The RTL, bench and flow of release 1.1 stay as they are, so that make rebuilds layout L7 from
# them. The change to the RTL and the bench is a patch, applied here to a copy of the project.
# The copy synthesizes the new RTL and, for the next full layout, places it. The ECO stage then
# patches L7's routed database.

ECO_SOURCE := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_COPIED := Makefile design.json rtl tb model sim constraints flow tools scripts power tests signoff eco
ECO_SYNTH := $(ECO_SOURCE)/build/synth/$(TOP).v

.PHONY: eco-source eco-synth eco-layout eco-diff

# Copy the project and apply the patches
# The copy is made again whenever a patch or a copied file changes in content.
STAMP_INPUTS_eco_source := $(ECO_PATCHES) $(sort $(shell find $(ECO_COPIED) -type f))
STAMP_WORDS_eco_source := $(ECO_COPIED)
$(ECO_SOURCE)/.patched: $(BUILD)/stamps/eco_source.md5
	@echo "eco: copying the project to $(ECO_SOURCE) and applying $(ECO_PATCHES)"
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SOURCE)
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	@touch $@
eco-source: $(ECO_SOURCE)/.patched

# Synthesize the new RTL in the copy, with the same script and settings
$(ECO_SYNTH): $(ECO_SOURCE)/.patched
	@$(MAKE) -s -C $(ECO_SOURCE) synth THREADS=$(THREADS)
eco-synth: $(ECO_SYNTH)

# Patch the routed database
# The stage reads L7's database and writes 8_function.odb with its DEF, netlist and parasitics.
STAMP_INPUTS_function = eco/function.tcl $(BACKEND_COMMON) $(FLOW_RESULTS)/7_eco.odb
$(FLOW_STAMPS)/function.sum: $(FLOW_RESULTS)/7_eco.odb
$(FLOW_RESULTS)/8_function.odb: SHELL := /bin/bash
$(FLOW_RESULTS)/8_function.odb: $(FLOW_STAMPS)/function.sum
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "eco: functional patch of 7_eco, log in $(FLOW_LOGS)/8_function.log"
	@set -o pipefail; start=$$(date +%s); \
	$(BACKEND_ENV) $(BACKEND_PNR) eco/function.tcl 2>&1 | tee $(FLOW_LOGS)/8_function.log \
	  | { grep --line-buffered -E '^(eco|metrics):|ERROR|^Error' || true; }; \
	status=$$?; echo "eco: functional patch ended with $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || [ ! -f $@ ]; then tail -30 $(FLOW_LOGS)/8_function.log; rm -f $@; exit 1; fi
	@touch $@
$(FLOW_RESULTS)/8_function.def $(FLOW_RESULTS)/8_function.v: $(FLOW_RESULTS)/8_function.odb
$(eval $(call stream_stage,8_function))

eco-layout: $(FLOW_RESULTS)/$(LAYOUT_STAGE).gds

# Count what a patch copied from the new synthesis would change in the old netlist
eco-diff: $(ECO_SYNTH) $(BUILD)/synth/$(TOP).v
	@python3 eco/netlist_patch.py --old $(BUILD)/synth/$(TOP).v --new $(ECO_SYNTH) --out $(BUILD)/eco/netlist_difference.tcl
