# Tools and their commands

THREADS := 4
DESIGN_JSON := design.json
RTL_FILES := $(shell awk '/"files"/ { inside = 1; next } inside && /\]/ { exit } inside' $(DESIGN_JSON) | tr -d ' ",')

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SCOREBOARD_DEPTH ?=
SYNTH_PARAMETERS := $(if $(SCOREBOARD_DEPTH),SCOREBOARD_DEPTH=$(SCOREBOARD_DEPTH))

# place and route: each stage script runs in one session and the tool exits at its end
PNR := laypnr -exit

# simulation
SIM := poppy sim

# equivalence, run by tools/equiv.sh
EQUIV := eqcheck
EQUIV_DIR := $(BUILD)/equiv
EQUIV_BUDGET_S := 3600

.PHONY: synth equiv

STAMP_INPUTS_synth := $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SCRIPT) constraints/$(TOP)_func.sdc
STAMP_WORDS_synth := $(SYNTH) $(SYNTH_PARAMETERS) $(THREADS)

synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/$(TOP).v: $(BUILD)/stamps/synth.md5
	@mkdir -p $(@D)
	@echo "synth: $(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_PARAMETERS)"
	@$(SYNTH) $(SYNTH_SCRIPT) design=$(DESIGN_JSON) out=$(@D) threads=$(THREADS) $(SYNTH_PARAMETERS) \
		> $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@tail -1 $(@D)/area.rpt

# Prove the placed, scan-stitched netlist equal to the RTL in functional mode; only exit 0 passes.
equiv: $(BUILD)/flow/4_place.odb
	@SYNTH='$(SYNTH)' EQUIV='$(EQUIV)' tools/equiv.sh $(BUILD)/flow/4_place.v $(BUILD)/synth/stages $(EQUIV_DIR) $(THREADS) $(EQUIV_BUDGET_S) $(RTL_FILES)

# Check that every tool of the build is installed; a missing one fails.
TOOLS_NEEDED := gatesyn laypnr poppy eqcheck verilator openroad signoff python3 make
.PHONY: tools-check
tools-check:
	@missing=0; for tool in $(TOOLS_NEEDED); do \
		if command -v $$tool > /dev/null; then echo "tools: $$tool found"; \
		else echo "tools: $$tool MISSING"; missing=1; fi; done; \
	[ $$missing -eq 0 ]

# A short testbench run in the four-state simulator, in which no control output may be unknown after reset.
# tb/control_known.sv binds that check into the block for these runs alone.
FOURSTATE_RUN ?= +test=streams +seed=1
FOURSTATE_CHECKS := tb/control_known.sv

# Run the bench in folder $(1), with the sources $(2) added.
define fourstate_run
	@mkdir -p $(1)
	@printf '%s\n' --timescale 1ns/1ps -Irtl $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) $(FOURSTATE_CHECKS) $(2) > $(1)/files.f
	@echo "bench-fourstate: $(FOURSTATE_RUN) $(2)"
	@$(SIM) -f $(1)/files.f --top $(BENCH_TOP) --seed 1 --cache $(1)/cache \
		$(FOURSTATE_RUN) +period_ns=$(BENCH_PERIOD_NS) > $(1)/run.log 2>&1; echo $$? > $(1)/status
	@grep -E "^(FIGURE|BENCH|ERROR)|^control_" $(1)/run.log | tail -20
endef

.PHONY: bench-fourstate bench-fourstate-bad
bench-fourstate:
	$(call fourstate_run,$(BENCH_DIR)/fourstate)
	@[ "$$(cat $(BENCH_DIR)/fourstate/status)" -eq 0 ] \
		&& [ "$$(grep -E '^BENCH' $(BENCH_DIR)/fourstate/run.log | tail -1)" = "BENCH PASS" ] \
		&& grep -q "^control_known: PASS" $(BENCH_DIR)/fourstate/run.log

# The check must fail on a block whose apb_pslverr floats for two cycles after the APB reset.
bench-fourstate-bad:
	$(call fourstate_run,$(BENCH_DIR)/fourstate_bad,tests/cases/control_undriven.sv)
	@if [ "$$(cat $(BENCH_DIR)/fourstate_bad/status)" -eq 0 ]; then \
		echo "bench-fourstate-bad: the run passed with apb_pslverr undriven"; exit 1; fi
	@grep -q "control_known: apb_pslverr is z" $(BENCH_DIR)/fourstate_bad/run.log \
		|| { echo "bench-fourstate-bad: the run failed, but not on apb_pslverr"; exit 1; }
	@echo "bench-fourstate-bad: the undriven apb_pslverr was caught"
