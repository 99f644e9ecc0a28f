# Hand-off views

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_STAGE := 7_eco
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_VIEWS := func_slow func_typical func_fast shift_slow shift_fast
HANDOFF_TIMING_RUNS := func_slow func_fast shift_slow shift_fast
HANDOFF_THREADS ?= 4
# The hand-off is of the 1 GHz grade, so its plain timing is held to that sign-off.
HANDOFF_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(TOP)_1ghz/report.json
HANDOFF_DATABASE := $(FLOW_RESULTS)/$(HANDOFF_STAGE).odb
HANDOFF_DEF := $(FLOW_RESULTS)/$(HANDOFF_STAGE).def
HANDOFF_CLOCK_REPORT := $(FLOW_REPORTS)/clock_report_$(HANDOFF_STAGE).rpt
HANDOFF_HELPER := /opt/signoff/sdc.tcl
HANDOFF_ENV = BUILD_DIR=$(BUILD) HANDOFF_STAGE=$(HANDOFF_STAGE)
HANDOFF_SCRIPTS := flow/handoff.tcl flow/session.tcl flow/settings.tcl tools/backend_tools.mk tools/backend_hooks.tcl
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_CHECK = $(FLOW_ENV) openroad -no_init -no_splash -exit scripts/check_handoff.tcl

HANDOFF_LEF := $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_SPEF := $(HANDOFF_DIR)/$(TOP).spef
HANDOFF_NETLIST := $(HANDOFF_DIR)/$(TOP).v
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_LIB := $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/$(TOP)_$(view).lib)
HANDOFF_SDC_PROOFS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/checks/sdc_$(mode)_$(corner).txt))
HANDOFF_TIMING := $(foreach run,$(HANDOFF_TIMING_RUNS),$(HANDOFF_DIR)/timing/$(run).tcl)

.PHONY: handoff handoff-bad

# The place-and-route sessions of the hand-off run on their own share of threads.
$(HANDOFF_DIR)/%: BACKEND_THREADS = $(HANDOFF_THREADS)

# Signed-off layout
# The layout is taken as sign-off left it and never rebuilt from here, so its files are no
# prerequisites. A stamp of their checksums stands in and changes only with their content.
HANDOFF_LAYOUT := $(HANDOFF_DATABASE) $(HANDOFF_DEF) $(FLOW_RESULTS)/$(HANDOFF_STAGE).v $(FLOW_RESULTS)/$(HANDOFF_STAGE).gds
$(HANDOFF_DIR)/layout.sum: FORCE
	@mkdir -p $(@D)/logs
	@for file in $(HANDOFF_LAYOUT); do \
	  test -f $$file || { echo "handoff: $$file is missing, run make layout first"; exit 1; }; \
	done
	@sha256sum $(HANDOFF_LAYOUT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: the layout has changed"; fi

# Abstract and parasitics
$(HANDOFF_LEF) $(HANDOFF_SPEF) &: $(HANDOFF_DIR)/layout.sum $(HANDOFF_SCRIPTS)
	@echo "handoff: abstract and parasitics, log in $(HANDOFF_DIR)/logs/abstract.log"
	@start=$$(date +%s); \
	$(HANDOFF_ENV) HANDOFF_VIEW=abstract $(BACKEND_PNR) flow/handoff.tcl > $(HANDOFF_DIR)/logs/abstract.log 2>&1; \
	status=$$?; echo "handoff: abstract ended with $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || [ ! -f $(HANDOFF_LEF) ] || [ ! -f $(HANDOFF_SPEF) ]; then \
	  tail -20 $(HANDOFF_DIR)/logs/abstract.log; rm -f $(HANDOFF_LEF) $(HANDOFF_SPEF); exit 1; fi

# Clock arrivals, one session a mode and corner
# The flow's constraints place the port budgets at the register that the helper picks near the
# mean clock arrival. Each session reads the layout as sign-off does and writes down that
# register's early and late arrival; $(1) is the mode, $(2) the corner.
define handoff_arrivals
$(HANDOFF_DIR)/arrivals/$(1)_$(2).tcl: $(HANDOFF_SPEF) constraints/$(TOP)_$(1).sdc scripts/handoff_arrivals.tcl \
    $(HANDOFF_HELPER) flow/session.tcl flow/settings.tcl
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	@echo "handoff: clock arrivals of $(1) at the $(2) corner"
	@$(FLOW_ENV) HANDOFF_STEP=measure HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_ARRIVALS=$$@ $(HANDOFF_OPENROAD) scripts/handoff_arrivals.tcl \
	  > $(HANDOFF_DIR)/logs/arrivals_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/arrivals_$(1)_$(2).log; rm -f $$@; exit 1; }
	@grep -E '^arrivals: [a-z]+ at ' $(HANDOFF_DIR)/logs/arrivals_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_arrivals,$(mode),$(corner)))))

# Stand-alone constraints
# Each mode's constraints are the flow's with the helper taken out and the arrivals of every
# corner written in.
define handoff_sdc
$(HANDOFF_DIR)/$(TOP)_$(1).sdc: constraints/$(TOP)_$(1).sdc scripts/handoff_sdc.tcl \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/arrivals/$(1)_$(corner).tcl)
	@tclsh scripts/handoff_sdc.tcl $$< $$@ $(HANDOFF_DEF) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/arrivals/$(1)_$(corner).tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))

# Equivalence of the constraints
# In one session a mode and corner, every port's worst setup and hold slack under the generated
# constraints must equal the one under the flow's within 0.1 ps.
define handoff_sdc_proof
$(HANDOFF_DIR)/checks/sdc_$(1)_$(2).txt: $(HANDOFF_DIR)/$(TOP)_$(1).sdc $(HANDOFF_SPEF) scripts/handoff_arrivals.tcl
	@mkdir -p $$(@D)
	@$(FLOW_ENV) HANDOFF_STEP=compare HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SDC=$(HANDOFF_DIR)/$(TOP)_$(1).sdc $(HANDOFF_OPENROAD) scripts/handoff_arrivals.tcl \
	  > $(HANDOFF_DIR)/logs/sdc_$(1)_$(2).log 2>&1; status=$$$$?; \
	grep -E '^(PASS|FAIL) sdc|^arrivals: differs' $(HANDOFF_DIR)/logs/sdc_$(1)_$(2).log; \
	if [ $$$$status -ne 0 ] || ! grep -q '^PASS sdc' $(HANDOFF_DIR)/logs/sdc_$(1)_$(2).log; then \
	  tail -5 $(HANDOFF_DIR)/logs/sdc_$(1)_$(2).log; exit 1; fi
	@grep '^PASS sdc' $(HANDOFF_DIR)/logs/sdc_$(1)_$(2).log > $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_proof,$(mode),$(corner)))))

# Constraints of the timing views
# The views are written without driving cells, because write_timing_model may count the clock
# port's driving cell into every arc.
$(HANDOFF_DIR)/views/$(TOP)_%.sdc: $(HANDOFF_DIR)/$(TOP)_%.sdc
	@mkdir -p $(@D)
	@if grep -E '^[[:space:]]*set_driving_cell.*\\$$' $<; then echo "handoff: a set_driving_cell line runs on, so it cannot be dropped alone"; exit 1; fi
	@{ sed -n '1s/$$/, without set_driving_cell by flow\/handoff.mk/p' $<; \
	  sed '1d' $< | grep -v -E '^[[:space:]]*set_driving_cell'; } > $@
	@echo "handoff: views/$(@F) has $$(grep -c -E '^[[:space:]]*set_driving_cell' $<) set_driving_cell lines fewer than $(<F)"

# Timing views, one session a mode and corner
define handoff_view
$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib: $(HANDOFF_SPEF) $(HANDOFF_DIR)/views/$(TOP)_$(1).sdc $(HANDOFF_SCRIPTS)
	@echo "handoff: timing view of $(1) at the $(2) corner, log in $(HANDOFF_DIR)/logs/timing_$(1)_$(2).log"
	@start=$$$$(date +%s); \
	$(HANDOFF_ENV) HANDOFF_VIEW=$(1)_$(2) $(BACKEND_PNR) flow/handoff.tcl > $(HANDOFF_DIR)/logs/timing_$(1)_$(2).log 2>&1; \
	status=$$$$?; echo "handoff: $(1)_$(2) ended with $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	if [ $$$$status -ne 0 ] || [ ! -f $$@ ]; then tail -20 $(HANDOFF_DIR)/logs/timing_$(1)_$(2).log; rm -f $$@; exit 1; fi
endef
$(foreach view,$(HANDOFF_VIEWS),$(eval $(call handoff_view,$(word 1,$(subst _, ,$(view))),$(word 2,$(subst _, ,$(view))))))

# Plain timing, one session a mode and corner
# The kit's Liberty, the handed netlist, SPEF and SDC, and nothing of the project.
define handoff_plain
$(HANDOFF_DIR)/timing/$(1)_$(2).tcl: $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_DIR)/$(TOP)_$(1).sdc scripts/handoff_timing.tcl
	@mkdir -p $$(@D)
	@HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIB_DIR=$(PLATFORM_DIR)/lib/NLDM HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_DIR)/$(TOP)_$(1).sdc HANDOFF_RESULT=$$@ \
	  $(HANDOFF_STA) scripts/handoff_timing.tcl > $(HANDOFF_DIR)/logs/plain_$(1)_$(2).log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(HANDOFF_DIR)/logs/plain_$(1)_$(2).log; tail -5 $(HANDOFF_DIR)/logs/plain_$(1)_$(2).log; rm -f $$@; exit 1; }
	@grep -E '^timing: (worst|[0-9]+ of)' $(HANDOFF_DIR)/logs/plain_$(1)_$(2).log | sed 's/^timing:/timing: $(1) $(2),/'
endef
$(foreach run,$(HANDOFF_TIMING_RUNS),$(eval $(call handoff_plain,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))))

# Copies
$(HANDOFF_NETLIST): $(HANDOFF_DIR)/layout.sum
	@cp $(FLOW_RESULTS)/$(HANDOFF_STAGE).v $@

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_DIR)/layout.sum
	@cp $(FLOW_RESULTS)/$(HANDOFF_STAGE).gds $@

# The clock report must come from this database, so one older than the database stops the hand-off.
$(HANDOFF_DIR)/$(TOP)_clock.rpt: FORCE
	@mkdir -p $(@D)
	@test -f $(HANDOFF_CLOCK_REPORT) || { echo "handoff: $(HANDOFF_CLOCK_REPORT) is missing"; exit 1; }
	@if [ $(HANDOFF_CLOCK_REPORT) -ot $(HANDOFF_DATABASE) ]; then \
	  echo "handoff: $(HANDOFF_CLOCK_REPORT) is older than $(HANDOFF_DATABASE), run make clock-report CHECK_STAGE=$(HANDOFF_STAGE)"; \
	  exit 1; fi
	@cmp -s $(HANDOFF_CLOCK_REPORT) $@ || cp $(HANDOFF_CLOCK_REPORT) $@

# Checks and manifest
HANDOFF_FILES := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) \
	$(HANDOFF_SDC) $(HANDOFF_DIR)/$(TOP)_clock.rpt $(HANDOFF_LIB)

handoff: $(HANDOFF_FILES) $(HANDOFF_SDC_PROOFS) $(HANDOFF_TIMING)
	@rm -f $(HANDOFF_DIR)/manifest.txt
	@echo "handoff: checking the views"
	@HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_CHECK) > $(HANDOFF_DIR)/logs/check.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|check:)' $(HANDOFF_DIR)/logs/check.log; \
	if [ $$status -ne 0 ] || ! grep -q '^check: views PASS' $(HANDOFF_DIR)/logs/check.log; then \
	  tail -5 $(HANDOFF_DIR)/logs/check.log; echo "handoff: the views failed their checks"; exit 1; fi
	@echo "handoff: plain timing against $(HANDOFF_SIGNOFF_REPORT)"
	@tclsh scripts/check_handoff_timing.tcl $(HANDOFF_SIGNOFF_REPORT) $(HANDOFF_TIMING) > $(HANDOFF_DIR)/logs/check_timing.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|NOTE|check:)' $(HANDOFF_DIR)/logs/check_timing.log; \
	if [ $$status -ne 0 ] || ! grep -q '^check: plain timing PASS' $(HANDOFF_DIR)/logs/check_timing.log; then \
	  tail -5 $(HANDOFF_DIR)/logs/check_timing.log; echo "handoff: the plain timing failed its check"; exit 1; fi
	@{ echo "Barwing-COW hand-off views"; \
	  echo "commit $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo ', with uncommitted changes')"; \
	  sed 's/^/layout /' $(HANDOFF_DIR)/layout.sum; \
	  echo; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)); \
	} > $(HANDOFF_DIR)/manifest.txt
	@echo "handoff: views and manifest.txt in $(HANDOFF_DIR)"

# Cases that must fail
# The view check must fail on an abstract that has lost one pin of the netlist, the plain
# timing on constraints that still source the helper, and the equivalence on an arrival moved
# by 0.2 ps.
HANDOFF_BAD := $(HANDOFF_DIR)/bad
handoff-bad: $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_LIB) $(HANDOFF_SDC)
	@mkdir -p $(HANDOFF_BAD)
	@awk '/^ *PIN scan_out\[15\]/ { skip = 1 } skip && /^ *END scan_out\[15\]/ { skip = 0; next } !skip' \
	  $(HANDOFF_LEF) > $(HANDOFF_BAD)/$(TOP).lef
	@echo "handoff-bad: $(HANDOFF_BAD)/$(TOP).lef has no pin scan_out[15], so the check must fail"
	@if HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEF=$(HANDOFF_BAD)/$(TOP).lef $(HANDOFF_CHECK) \
	  > $(HANDOFF_DIR)/logs/check_bad.log 2>&1; then \
	  echo "handoff-bad: the check passed an abstract without scan_out[15]"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_DIR)/logs/check_bad.log
	@test $$(grep -c '^FAIL' $(HANDOFF_DIR)/logs/check_bad.log) -eq 1
	@grep -q '^FAIL abstract pins: .*missing: scan_out\[15\]$$' $(HANDOFF_DIR)/logs/check_bad.log
	@echo "handoff-bad: the missing pin was caught"

	@awk '/^if \{!\[info exists ::barwing_cow_corner\]\}/ { print "source $(HANDOFF_HELPER)" } { print }' \
	  $(HANDOFF_DIR)/$(TOP)_func.sdc > $(HANDOFF_BAD)/$(TOP)_func.sdc
	@echo "handoff-bad: $(HANDOFF_BAD)/$(TOP)_func.sdc sources $(HANDOFF_HELPER), so the plain timing must fail"
	@if HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_LIB_DIR=$(PLATFORM_DIR)/lib/NLDM HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_BAD)/$(TOP)_func.sdc HANDOFF_RESULT=$(HANDOFF_BAD)/timing_func_slow.tcl \
	  $(HANDOFF_STA) scripts/handoff_timing.tcl > $(HANDOFF_DIR)/logs/plain_bad.log 2>&1; then \
	  echo "handoff-bad: the plain timing read constraints that source the helper"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_DIR)/logs/plain_bad.log
	@grep -q '^FAIL sdc: $(TOP)_func.sdc line [0-9]* sources $(HANDOFF_HELPER),' $(HANDOFF_DIR)/logs/plain_bad.log
	@echo "handoff-bad: the sourced helper was caught"

	@awk '/^    slow \{/ { slow = 1 } slow && /set clk_late_arrival/ { $$3 = sprintf("%.6f", $$3 + 0.2); slow = 0; print "        " $$0; next } { print }' \
	  $(HANDOFF_DIR)/$(TOP)_func.sdc > $(HANDOFF_BAD)/$(TOP)_func_moved.sdc
	@echo "handoff-bad: $(HANDOFF_BAD)/$(TOP)_func_moved.sdc has the slow clk late arrival 0.2 ps late, so the equivalence must fail"
	@if $(FLOW_ENV) HANDOFF_STEP=compare HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SDC=$(HANDOFF_BAD)/$(TOP)_func_moved.sdc $(HANDOFF_OPENROAD) scripts/handoff_arrivals.tcl \
	  > $(HANDOFF_DIR)/logs/sdc_bad.log 2>&1; then \
	  echo "handoff-bad: the equivalence passed a moved arrival"; exit 1; fi
	@grep -E '^FAIL sdc' $(HANDOFF_DIR)/logs/sdc_bad.log
	@grep -q '^FAIL sdc func slow: .* [1-9][0-9]* over 0.1 ps' $(HANDOFF_DIR)/logs/sdc_bad.log
	@echo "handoff-bad: the moved arrival was caught"
