# Hand-off views

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_STAGE := 7_eco
HANDOFF_CORNERS := slow typical fast
HANDOFF_DATABASE := $(FLOW_RESULTS)/$(HANDOFF_STAGE).odb
HANDOFF_CLOCK_REPORT := $(FLOW_REPORTS)/clock_report_$(HANDOFF_STAGE).rpt
HANDOFF_ENV = BUILD_DIR=$(BUILD) HANDOFF_STAGE=$(HANDOFF_STAGE)
HANDOFF_SCRIPTS := flow/handoff.tcl flow/session.tcl flow/settings.tcl tools/backend_tools.mk tools/backend_hooks.tcl
HANDOFF_CHECK = $(FLOW_ENV) openroad -no_init -no_splash -exit scripts/check_handoff.tcl

HANDOFF_LEF := $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_LIB := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_VIEW_SDC := $(HANDOFF_DIR)/$(TOP)_func_views.sdc

.PHONY: handoff handoff-bad

# Signed-off layout
# The layout is taken as sign-off left it and never rebuilt from here, so its files are no
# prerequisites. A stamp of their checksums stands in and changes only with their content.
HANDOFF_LAYOUT := $(HANDOFF_DATABASE) $(FLOW_RESULTS)/$(HANDOFF_STAGE).v $(FLOW_RESULTS)/$(HANDOFF_STAGE).gds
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
	if [ $$status -ne 0 ] || [ ! -f $(HANDOFF_LEF) ]; then tail -20 $(HANDOFF_DIR)/logs/abstract.log; rm -f $(HANDOFF_LEF) $(HANDOFF_SPEF); exit 1; fi

# Constraints of the timing views
# The views are written without driving cells, because write_timing_model may count the clock
# port's driving cell into every arc.
$(HANDOFF_VIEW_SDC): constraints/$(TOP)_func.sdc
	@mkdir -p $(@D)
	@if grep -E '^[[:space:]]*set_driving_cell.*\\$$' $<; then echo "handoff: a set_driving_cell line runs on, so it cannot be dropped alone"; exit 1; fi
	@grep -v -E '^[[:space:]]*set_driving_cell' $< > $@; \
	echo "handoff: $(@F) has $$(grep -c -E '^[[:space:]]*set_driving_cell' $<) set_driving_cell lines fewer than $(<F)"

# Timing views, one session a corner
define handoff_corner
$(HANDOFF_DIR)/$(TOP)_$(1).lib: $(HANDOFF_DIR)/$(TOP)_$(1).spef $(HANDOFF_VIEW_SDC) $(HANDOFF_SCRIPTS)
	@echo "handoff: timing view at the $(1) corner, log in $(HANDOFF_DIR)/logs/timing_$(1).log"
	@start=$$$$(date +%s); \
	$(HANDOFF_ENV) HANDOFF_VIEW=$(1) $(BACKEND_PNR) flow/handoff.tcl > $(HANDOFF_DIR)/logs/timing_$(1).log 2>&1; \
	status=$$$$?; echo "handoff: $(1) ended with $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	if [ $$$$status -ne 0 ] || [ ! -f $$@ ]; then tail -20 $(HANDOFF_DIR)/logs/timing_$(1).log; rm -f $$@; exit 1; fi
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# Copies
$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_DIR)/layout.sum
	@cp $(FLOW_RESULTS)/$(HANDOFF_STAGE).v $@

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_DIR)/layout.sum
	@cp $(FLOW_RESULTS)/$(HANDOFF_STAGE).gds $@

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@cp $< $@

# The clock report must come from this database, so one older than the database stops the hand-off.
$(HANDOFF_DIR)/$(TOP)_clock.rpt: FORCE
	@mkdir -p $(@D)
	@test -f $(HANDOFF_CLOCK_REPORT) || { echo "handoff: $(HANDOFF_CLOCK_REPORT) is missing"; exit 1; }
	@if [ $(HANDOFF_CLOCK_REPORT) -ot $(HANDOFF_DATABASE) ]; then \
	  echo "handoff: $(HANDOFF_CLOCK_REPORT) is older than $(HANDOFF_DATABASE), run make clock-report CHECK_STAGE=$(HANDOFF_STAGE)"; \
	  exit 1; fi
	@cmp -s $(HANDOFF_CLOCK_REPORT) $@ || cp $(HANDOFF_CLOCK_REPORT) $@

# Checks and manifest
HANDOFF_FILES := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_LEF) $(HANDOFF_DIR)/$(TOP).v \
	$(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc $(HANDOFF_DIR)/$(TOP)_clock.rpt $(HANDOFF_LIB) $(HANDOFF_SPEF)

handoff: $(HANDOFF_FILES)
	@rm -f $(HANDOFF_DIR)/manifest.txt
	@echo "handoff: checking the views"
	@HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_CHECK) > $(HANDOFF_DIR)/logs/check.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|check:)' $(HANDOFF_DIR)/logs/check.log; \
	if [ $$status -ne 0 ] || ! grep -q '^check: views PASS' $(HANDOFF_DIR)/logs/check.log; then \
	  tail -5 $(HANDOFF_DIR)/logs/check.log; echo "handoff: the views failed their checks"; exit 1; fi
	@{ echo "Barwing-COW hand-off views"; \
	  echo "commit $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo ', with uncommitted changes')"; \
	  sed 's/^/layout /' $(HANDOFF_DIR)/layout.sum; \
	  echo; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)); \
	} > $(HANDOFF_DIR)/manifest.txt
	@echo "handoff: views and manifest.txt in $(HANDOFF_DIR)"

# The check must fail on an abstract that has lost one pin of the netlist.
handoff-bad: $(HANDOFF_LEF) $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_LIB)
	@mkdir -p $(HANDOFF_DIR)/bad
	@awk '/^ *PIN scan_out\[15\]/ { skip = 1 } skip && /^ *END scan_out\[15\]/ { skip = 0; next } !skip' \
	  $(HANDOFF_LEF) > $(HANDOFF_DIR)/bad/$(TOP).lef
	@echo "handoff-bad: $(HANDOFF_DIR)/bad/$(TOP).lef has no pin scan_out[15], so the check must fail"
	@if HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEF=$(HANDOFF_DIR)/bad/$(TOP).lef $(HANDOFF_CHECK) \
	  > $(HANDOFF_DIR)/logs/check_bad.log 2>&1; then \
	  echo "handoff-bad: the check passed an abstract without scan_out[15]"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_DIR)/logs/check_bad.log
	@test $$(grep -c '^FAIL' $(HANDOFF_DIR)/logs/check_bad.log) -eq 1
	@grep -q '^FAIL abstract pins: .*missing: scan_out\[15\]$$' $(HANDOFF_DIR)/logs/check_bad.log
	@echo "handoff-bad: the missing pin was caught"
