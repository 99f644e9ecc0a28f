# Release 2.1: base-layer functional ECO on layout L10
#
# It runs at commit 68c2880, where the Makefile includes this file; the build no longer reads it,
# since rtl/ and tb/ now carry the change and the layout is made from them.
# The RTL, bench and flow of release 2.0 stay as they are, so that make rebuilds layout L10 from
# them. The change to the RTL and the bench is a patch, applied here to a copy of the project,
# which synthesizes the new RTL for the equivalence proof. The ECO stage adds 15 cells to L10's
# routed database, moves no cell already placed, uses none of its spare cells, and routes the
# changed nets.

ECO_SOURCE := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_COPIED := Makefile design.json design_900mhz.json rtl tb model sim constraints flow tools scripts power tests signoff eco
ECO_SYNTH := $(ECO_SOURCE)/build/synth/$(TOP).v

.PHONY: eco-source eco-synth eco-layout

# Copy the project and apply the patches
# The copy is made again whenever a patch or a copied file changes in content.
STAMP_INPUTS_eco_source := $(ECO_PATCHES) $(sort $(shell find $(ECO_COPIED) -type f))
$(FLOW_STAMPS)/eco_source.sum: FORCE
$(ECO_SOURCE)/.patched: $(FLOW_STAMPS)/eco_source.sum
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
# The stage reads L10's database and writes 8_function.odb with its DEF, netlist and parasitics.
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

eco-layout: $(FLOW_RESULTS)/8_function.gds
