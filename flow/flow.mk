# Layout flow

FLOW_DIR := $(BUILD)/flow
# The outline is frozen at RTL freeze: the standard-cell area of the synthesis of the frozen RTL
# (um2, macros excluded), from which the floorplan sizes the die at 52% utilization and 3:2.
STD_CELL_AREA ?= 6909.348
FLOW_ENV := BUILD_DIR=$(BUILD) FLOW_THREADS=$(THREADS) STD_CELL_AREA=$(STD_CELL_AREA)
FLOW_COMMON := flow/settings.tcl flow/read_design.tcl flow/read_constraints.tcl flow/checks.tcl

.PHONY: floorplan pdn place check-floorplan check-floorplan-bad signoff-early FORCE
.DELETE_ON_ERROR:

# A stage is redone when the content of its inputs changes, not their dates: each stamp holds
# the checksums of the inputs and is rewritten only when they differ.
$(BUILD)/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { md5sum $(STAMP_INPUTS_$*); echo "$(STAMP_WORDS_$*)"; } > $$new; \
		if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

# Run one stage from the checkpoint of the one before; $(1) is the stage's name.
define run_stage
	@mkdir -p $(FLOW_DIR)
	@echo "flow: $(1)"
	@start=$$(date +%s); $(FLOW_ENV) $(PNR) flow/$(1).tcl > $(FLOW_DIR)/$(notdir $(basename $@)).log 2>&1 \
		|| { grep -E "Error|ERROR" $(FLOW_DIR)/$(notdir $(basename $@)).log | tail -20; exit 1; }; \
		echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"
endef

# floorplan, macros, taps, pins and scan flip-flops
STAMP_INPUTS_floorplan := $(BUILD)/synth/$(TOP).v $(BUILD)/synth/std_cell_area.txt constraints/$(TOP)_func.sdc $(FLOW_COMMON) \
	flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl
STAMP_WORDS_floorplan := $(PNR) $(STD_CELL_AREA)
$(BUILD)/stamps/floorplan.md5: $(BUILD)/synth/$(TOP).v
$(FLOW_DIR)/2_floorplan.odb: $(BUILD)/stamps/floorplan.md5
	$(call run_stage,floorplan)
floorplan: $(FLOW_DIR)/2_floorplan.odb

# power grid
STAMP_INPUTS_pdn := $(FLOW_DIR)/2_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl
STAMP_WORDS_pdn := $(PNR)
$(BUILD)/stamps/pdn.md5: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/3_pdn.odb: $(BUILD)/stamps/pdn.md5
	$(call run_stage,pdn)
pdn: $(FLOW_DIR)/3_pdn.odb

# placement and scan chains
STAMP_INPUTS_place := $(FLOW_DIR)/3_pdn.odb constraints/$(TOP)_func.sdc $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl
STAMP_WORDS_place := $(PNR)
$(BUILD)/stamps/place.md5: $(FLOW_DIR)/3_pdn.odb
$(FLOW_DIR)/4_place.odb: $(BUILD)/stamps/place.md5
	$(call run_stage,place)
	@grep -E "^(worst slack|tns|Design area|checks:|place:|scan: chain)|GPL-1019" $(FLOW_DIR)/4_place.log
place: $(FLOW_DIR)/4_place.odb

# floorplan and scan targets on the placed design
CHECK_FLOORPLAN := openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
check-floorplan: $(FLOW_DIR)/4_place.odb
	@$(FLOW_ENV) CHECK_DEF=$(FLOW_DIR)/4_place.def $(CHECK_FLOORPLAN)

# The check must fail on a floorplan with a turned macro. The case was cut from a layout whose
# synthesized cells took 7087.2 um2, so the outline is sized from that.
check-floorplan-bad:
	@if BUILD_DIR=$(BUILD) STD_CELL_AREA=7087.2 CHECK_DEF=tests/cases/macro_turned.def $(CHECK_FLOORPLAN) > $(FLOW_DIR)/check_bad.log 2>&1; then \
		cat $(FLOW_DIR)/check_bad.log; echo "check-floorplan-bad: the check passed a turned macro"; exit 1; fi
	@grep "FAIL" $(FLOW_DIR)/check_bad.log
	@grep -q "FAIL.*orientation" $(FLOW_DIR)/check_bad.log
	@echo "check-floorplan-bad: the turned macro was caught"

# constraints and taps in every mode and corner, on the placed design
signoff-early: $(FLOW_DIR)/4_place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/4_place.def
