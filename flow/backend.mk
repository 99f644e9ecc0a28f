# Clock tree, routing, finishing and ECO

include tools/backend_tools.mk

FLOW_RESULTS := $(BUILD)/flow
FLOW_REPORTS := $(FLOW_RESULTS)/reports
FLOW_LOGS := $(FLOW_RESULTS)/logs
FLOW_STAMPS := $(FLOW_RESULTS)/stamps
BACKEND_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

BACKEND_ENV = BUILD_DIR=$(BUILD) ECO_PARASITICS=$(ECO_PARASITICS)
BACKEND_SDC ?= constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc
BACKEND_COMMON := flow/session.tcl flow/settings.tcl $(BACKEND_SDC) tools/backend_tools.mk tools/backend_hooks.tcl

.PHONY: spares cts route finish eco layout gds picture clock-report area-report backend-checks backend-checks-bad
spares: $(FLOW_RESULTS)/4_spares.odb
cts: $(FLOW_RESULTS)/5_cts.odb
route: $(FLOW_RESULTS)/6_route.odb
finish: $(FLOW_RESULTS)/final.odb $(FLOW_RESULTS)/final.gds
eco: $(FLOW_RESULTS)/7_eco.odb

gds: $(FLOW_RESULTS)/final.gds

# Signed-off layout
# The ECO stage on the finished layout, streamed, and its picture.
layout: $(FLOW_RESULTS)/7_eco.gds doc/layout.png
picture: doc/layout.png

# Content stamps
# A stamp holds the checksums of a step's inputs and is rewritten only when one of them changes,
# so a step is redone when its inputs' content changes and never for a newer date alone.
.PHONY: FORCE
FORCE:

$(FLOW_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "backend: inputs of $* changed"; fi

STAMP_INPUTS_spares = flow/spares.tcl flow/checks.tcl $(BACKEND_COMMON) $(FLOW_RESULTS)/4_place.odb
STAMP_INPUTS_cts = flow/cts.tcl $(BACKEND_COMMON) $(FLOW_RESULTS)/4_spares.odb
STAMP_INPUTS_route = flow/route.tcl $(BACKEND_COMMON) $(FLOW_RESULTS)/5_cts.odb
STAMP_INPUTS_finish = flow/finish.tcl $(BACKEND_COMMON) $(FLOW_RESULTS)/6_route.odb
ECO_PARASITICS ?=
STAMP_INPUTS_eco = flow/eco.tcl $(BACKEND_COMMON) $(FLOW_RESULTS)/final.odb \
	$(if $(ECO_PARASITICS),$(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef)
STAMP_INPUTS_picture = flow/picture.py $(FLOW_RESULTS)/7_eco.gds $(FLOW_RESULTS)/7_eco.def

$(FLOW_STAMPS)/spares.sum: $(FLOW_RESULTS)/4_place.odb
$(FLOW_STAMPS)/cts.sum: $(FLOW_RESULTS)/4_spares.odb
$(FLOW_STAMPS)/route.sum: $(FLOW_RESULTS)/5_cts.odb
$(FLOW_STAMPS)/finish.sum: $(FLOW_RESULTS)/6_route.odb
$(FLOW_STAMPS)/eco.sum: $(FLOW_RESULTS)/final.odb
$(FLOW_STAMPS)/picture.sum: $(FLOW_RESULTS)/7_eco.gds

# Stages
# Each stage starts from the checkpoint of the one before and writes its own.
define backend_stage
$(FLOW_RESULTS)/$(2).odb: SHELL := /bin/bash
$(FLOW_RESULTS)/$(2).odb: $(FLOW_STAMPS)/$(1).sum
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "backend: $(1), log in $(FLOW_LOGS)/$(2).log"
	@set -o pipefail; start=$$$$(date +%s); \
	$(BACKEND_ENV) $(BACKEND_PNR) flow/$(1).tcl 2>&1 | tee $(FLOW_LOGS)/$(2).log \
	  | { grep --line-buffered -E '^(spares|cts|route|finish|eco|metrics):|ERROR|^Error' || true; }; \
	status=$$$$?; echo "backend: $(1) ended with $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	if [ $$$$status -ne 0 ] || [ ! -f $$@ ]; then tail -30 $(FLOW_LOGS)/$(2).log; rm -f $$@; exit 1; fi
	@touch $$@
endef
$(eval $(call backend_stage,spares,4_spares))
$(eval $(call backend_stage,cts,5_cts))
$(eval $(call backend_stage,route,6_route))
$(eval $(call backend_stage,finish,final))
$(eval $(call backend_stage,eco,7_eco))

$(FLOW_RESULTS)/4_spares.def: $(FLOW_RESULTS)/4_spares.odb
$(FLOW_RESULTS)/5_cts.def: $(FLOW_RESULTS)/5_cts.odb
$(FLOW_RESULTS)/6_route.def: $(FLOW_RESULTS)/6_route.odb
$(FLOW_RESULTS)/final.def $(FLOW_RESULTS)/final.v: $(FLOW_RESULTS)/final.odb
$(FLOW_RESULTS)/7_eco.def $(FLOW_RESULTS)/7_eco.v: $(FLOW_RESULTS)/7_eco.odb

# GDS merge
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(BACKEND_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BACKEND_MACROS ?= fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeram7_64x256

define stream_stage
STAMP_INPUTS_gds_$(1) = flow/stream.py $(FLOW_RESULTS)/$(1).def
$(FLOW_STAMPS)/gds_$(1).sum: $(FLOW_RESULTS)/$(1).def
$(FLOW_RESULTS)/$(1).gds: $(FLOW_STAMPS)/gds_$(1).sum
	@echo "backend: streaming $(1).gds"
	@$(BACKEND_PYTHON) flow/stream.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(STREAM_LEFS) \
	  --gds $(STREAM_GDS) --empty fakeram --top $(TOP) --def $(FLOW_RESULTS)/$(1).def --out $$@
endef
$(eval $(call stream_stage,final))
$(eval $(call stream_stage,7_eco))

# Layout picture
doc/layout.png: $(FLOW_STAMPS)/picture.sum
	@echo "backend: drawing the layout"
	@$(BACKEND_PYTHON) flow/picture.py --gds $(FLOW_RESULTS)/7_eco.gds --def $(FLOW_RESULTS)/7_eco.def \
	  --macro-lef $(foreach macro,$(BACKEND_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) --out $@
	@size=$$(stat -c %s $@); echo "backend: $@ is $$size bytes"; test $$size -lt 204800

# Clock and area checks
CHECK_STAGE ?= final
clock-report: $(FLOW_RESULTS)/$(CHECK_STAGE).odb
	@status=0; for corner in slow typical fast; do \
	  $(BACKEND_ENV) CORNER=$$corner STAGE=$(CHECK_STAGE) $(BACKEND_PNR) scripts/clock_report.tcl \
	    > $(FLOW_LOGS)/clock_$(CHECK_STAGE)_$$corner.log 2>&1 || status=1; \
	  grep '^clock_report:' $(FLOW_LOGS)/clock_$(CHECK_STAGE)_$$corner.log; \
	done; \
	cat $(foreach corner,slow typical fast,$(FLOW_REPORTS)/clock_$(CHECK_STAGE)_$(corner).rpt) \
	  > $(FLOW_REPORTS)/clock_report_$(CHECK_STAGE).rpt; \
	exit $$status

area-report: $(FLOW_RESULTS)/$(CHECK_STAGE).odb
	@$(BACKEND_ENV) STAGE=$(CHECK_STAGE) $(BACKEND_PNR) scripts/area_report.tcl > $(FLOW_LOGS)/area_$(CHECK_STAGE).log 2>&1; \
	status=$$?; grep '^area_report:' $(FLOW_LOGS)/area_$(CHECK_STAGE).log; exit $$status

backend-checks: clock-report area-report

# Each check must fail on limits that the layout cannot meet
BAD_EXPECT_clock = FAIL clk skew
BAD_EXPECT_area = FAIL hold buffers take
backend-checks-bad: $(FLOW_RESULTS)/$(CHECK_STAGE).odb tests/cases/sram_gate_bypassed.tcl
	@for check in clock area; do \
	  echo "backend: $$check check with tests/cases/$${check}_limits_tight.tcl, which must fail"; \
	  if $(BACKEND_ENV) CORNER=fast STAGE=$(CHECK_STAGE) LIMITS=tests/cases/$${check}_limits_tight.tcl \
	    $(BACKEND_PNR) scripts/$${check}_report.tcl > $(FLOW_LOGS)/$${check}_bad.log 2>&1; then \
	    echo "backend: the $$check check passed on the tight limits"; exit 1; \
	  fi; \
	done
	@grep -F "clock_report: $(BAD_EXPECT_clock)" $(FLOW_LOGS)/clock_bad.log
	@grep -F "area_report: $(BAD_EXPECT_area)" $(FLOW_LOGS)/area_bad.log
	@echo "backend: clock check with tests/cases/sram_gate_bypassed.tcl, which must fail"
	@if $(BACKEND_ENV) CORNER=slow STAGE=$(CHECK_STAGE) EDIT=tests/cases/sram_gate_bypassed.tcl \
	  $(BACKEND_PNR) scripts/clock_report.tcl > $(FLOW_LOGS)/clock_gate_bad.log 2>&1; then \
	  echo "backend: the clock check passed with an SRAM off its gate"; exit 1; \
	fi
	@grep -F "clock_report: FAIL u_lookup.u_table.u_macro is not behind a clock gate of its own" $(FLOW_LOGS)/clock_gate_bad.log
	@grep -m 1 -E "clock_report: FAIL .*u_gate.u_icg/ENA misses setup" $(FLOW_LOGS)/clock_gate_bad.log
	@echo "backend: the checks failed as they must"
