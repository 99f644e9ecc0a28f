# Testbench runs

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := barwing_cow_tb
BENCH_PERIOD_NS := 1.000
BENCH_JOBS := 4
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")
SIM_MODELS := $(wildcard sim/*.sv)

VERILATOR_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
	--top-module $(BENCH_TOP) -o bench --x-initial unique --x-assign unique --output-groups $(BENCH_JOBS) \
	--output-split-cfuncs 1000 -Irtl

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/obj/bench

# Build as the sign-off does, with the long test process compiled without optimisation to keep the build short.
# $(1) is the build folder, $(2) the RTL files.
define bench_build
	@echo "bench: building $(BENCH_TOP) in $(1)"
	@rm -rf $(1)/obj
	@mkdir -p $(1)
	@verilator $(VERILATOR_FLAGS) --Mdir $(1)/obj $(SIM_MODELS) $(2) $(BENCH_FILES) \
		> $(1)/build.log 2>&1 || { grep -m 20 Error $(1)/build.log; exit 1; }
	@long=$$(cd $(1)/obj && ls -S Vbench_$(BENCH_TOP)__*.cpp | head -1 | sed 's/\.cpp$$//'); \
		sed -i "/^\t$$long \\\\$$/d" $(1)/obj/Vbench_classes.mk; \
		printf '\nVM_CLASSES_SLOW += %s\n' $$long >> $(1)/obj/Vbench_classes.mk
	@$(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0 \
		>> $(1)/build.log 2>&1 || { grep -m 20 -i error $(1)/build.log; exit 1; }
endef

$(BENCH_DIR)/obj/bench: $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) $(DESIGN_JSON)
	$(call bench_build,$(BENCH_DIR),$(RTL_FILES))

# Run every plusargs entry of the bench, side by side, as the sign-off does.
bench: $(BENCH_DIR)/obj/bench
	@for run in $(BENCH_RUNS); do echo $$run; done | xargs -P $(BENCH_JOBS) -I RUN sh -c \
		'log=$(BENCH_DIR)/$$(echo RUN | tr "+=," "__-").log; \
		 echo "bench: RUN started"; \
		 $(BENCH_DIR)/obj/bench +verilator+seed+1 $$(echo RUN | tr "," " ") +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		 echo "bench: RUN $$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1 || echo "no verdict"), $$(grep -E "^- Verilator: cpu" $$log | cut -d" " -f4) s"'
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$(echo $$run | tr "+=," "__-").log; \
		grep -h "^FIGURE" $$log; \
		if [ "$$(grep -v -E '^(FIGURE |- )' $$log | grep -v '^$$' | tail -1)" = "BENCH PASS" ]; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); grep -m 3 ERROR $$log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The wrappers' gate assertion must fire on a gate that opens a cycle after its SRAM's access.
# tests/cases/sram_gate_late.patch delays the generation table's clock enable by a register, in a
# copy of the RTL; the workload run must then fail on that assertion.
SRAM_GATE_BAD_DIR := $(BENCH_DIR)/sram_gate_bad
SRAM_GATE_BAD_RTL := $(patsubst rtl/%,$(SRAM_GATE_BAD_DIR)/rtl/%,$(RTL_FILES))
.PHONY: sram-gate-bad
$(SRAM_GATE_BAD_DIR)/obj/bench: $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) $(DESIGN_JSON) tests/cases/sram_gate_late.patch
	@rm -rf $(SRAM_GATE_BAD_DIR)/rtl
	@mkdir -p $(SRAM_GATE_BAD_DIR)
	@cp -r rtl $(SRAM_GATE_BAD_DIR)/rtl
	@patch -s -d $(SRAM_GATE_BAD_DIR) -p1 < tests/cases/sram_gate_late.patch
	$(call bench_build,$(SRAM_GATE_BAD_DIR),$(SRAM_GATE_BAD_RTL))

sram-gate-bad: $(SRAM_GATE_BAD_DIR)/obj/bench
	@$(SRAM_GATE_BAD_DIR)/obj/bench +verilator+seed+1 +test=workload +seed=1 +period_ns=$(BENCH_PERIOD_NS) \
		> $(SRAM_GATE_BAD_DIR)/run.log 2>&1; \
	if grep -q "^BENCH PASS" $(SRAM_GATE_BAD_DIR)/run.log; then \
		echo "sram-gate-bad: the run passed with the late clock enable"; exit 1; fi; \
	grep -m 1 "Assertion failed in .*u_lookup.u_table" $(SRAM_GATE_BAD_DIR)/run.log \
		|| { echo "sram-gate-bad: the run failed, but not on the gate assertion"; exit 1; }; \
	echo "sram-gate-bad: the late clock enable was caught"

# The APB bridge at main clock periods around the 1 GHz grade.
# The main_reset run ends with ENABLE writes that span short main resets, and how the
# bridge answers them depends on where each reset falls between pclk edges. It then sweeps
# a main reset through an access and the rise of rst_n before the first access after it.
# Every period must pass; a missing verdict, a crash or a time-out fails.
BRIDGE_PERIODS := 0.95 0.98 1.00 1.02 1.05 1.08 1.10 1.111 1.12 1.15 1.2 1.25
BRIDGE_RUN := +test=main_reset +seed=1

# The first access after a main reset at slower main clocks, from a ratio of 8 down to 1
# against pclk, in that order. Below some ratio the access may take an extra pclk cycle or
# end with pslverr. The scan reports the least ratio down to which every period passes, and
# fails only on a period at or above BRIDGE_LEAST_RATIO, the figure measured on the bridge
# (1.5 ns passed, 2 ns took an extra pclk cycle).
BRIDGE_RATIO_PERIODS := 1.25 1.5 2 2.5 3 3.333 4 5 6.667 10
BRIDGE_RATIO_RUN := +test=bridge_reset +phase=first_access +seed=1
BRIDGE_LEAST_RATIO := 6.67
BRIDGE_PCLK_NS := 10
BRIDGE_TIMEOUT_S := 120
BRIDGE_DIR := $(BENCH_DIR)/bridge_clock_ratios
BRIDGE_BAD_DIR := $(BENCH_DIR)/bridge_clock_ratios_bad
BRIDGE_BAD_RTL := $(patsubst rtl/%,$(BRIDGE_BAD_DIR)/rtl/%,$(RTL_FILES))

# Run $(BRIDGE_RUN), or the plusargs $(5), in folder $(1) at the period $(2), with the include
# folder $(3) and the RTL files $(4); the log is $(1)/$(2).log and its exit status $(1)/$(2).status.
define bridge_run
	@mkdir -p $(1)
	@printf '%s\n' --timescale 1ns/1ps -I$(3) $(SIM_MODELS) $(4) $(BENCH_FILES) > $(1)/$(2).f
	@start=$$(date +%s%N); \
	timeout $(BRIDGE_TIMEOUT_S) $(SIM) -f $(1)/$(2).f --top $(BENCH_TOP) $(or $(5),$(BRIDGE_RUN)) +period_ns=$(2) \
		> $(1)/$(2).log 2>&1; \
	echo $$? > $(1)/$(2).status; \
	awk -v start=$$start -v end=$$(date +%s%N) 'BEGIN { printf "%.1f\n", (end - start) / 1e9 }' > $(1)/$(2).seconds
endef

# Give the verdict of the run at period $(2) in folder $(1): PASS only for exit status 0 and
# BENCH PASS as the last line that is not a figure or a report line.
define bridge_verdict
	if [ ! -s $(1)/$(2).log ] || [ ! -f $(1)/$(2).status ]; then echo "FAIL, no log"; \
	elif [ "$$(cat $(1)/$(2).status)" -eq 124 ]; then echo "FAIL, time-out after $(BRIDGE_TIMEOUT_S) s"; \
	elif [ "$$(cat $(1)/$(2).status)" -ne 0 ]; then echo "FAIL, exit status $$(cat $(1)/$(2).status)"; \
	elif [ "$$(grep -v -E '^(FIGURE |- )' $(1)/$(2).log | grep -v '^$$' | tail -1)" != "BENCH PASS" ]; then \
		echo "FAIL, $$(grep -m 1 -E 'ERROR|BENCH FAIL' $(1)/$(2).log || echo 'no verdict')"; \
	else echo "PASS"; fi
endef

.PHONY: bridge-clock-ratios bridge-clock-ratios-bad bridge-clock-ratios-one bridge-clock-ratios-bad-run \
	bridge-ratio-one
bridge-clock-ratios-one:
	$(call bridge_run,$(BRIDGE_DIR),$(PERIOD),rtl,$(RTL_FILES))

bridge-ratio-one:
	$(call bridge_run,$(BRIDGE_DIR)/first_access,$(PERIOD),rtl,$(RTL_FILES),$(BRIDGE_RATIO_RUN))

bridge-clock-ratios-bad-run:
	$(call bridge_run,$(BRIDGE_BAD_DIR),1.00,$(BRIDGE_BAD_DIR)/rtl,$(BRIDGE_BAD_RTL))

bridge-clock-ratios:
	@rm -rf $(BRIDGE_DIR)
	@echo "bridge-clock-ratios: $(BRIDGE_RUN) at $(words $(BRIDGE_PERIODS)) main clock periods, $(BRIDGE_RATIO_RUN) at $(words $(BRIDGE_RATIO_PERIODS)) more, $(BENCH_JOBS) at a time"
	@{ for period in $(BRIDGE_PERIODS); do echo "bridge-clock-ratios-one PERIOD=$$period"; done; \
	   for period in $(BRIDGE_RATIO_PERIODS); do echo "bridge-ratio-one PERIOD=$$period"; done; } | \
		taskset -c 0-$$(( $(BENCH_JOBS) - 1 )) xargs -P $(BENCH_JOBS) -L 1 \
		$(MAKE) -s --no-print-directory
	@failed=0; for period in $(BRIDGE_PERIODS); do \
		verdict=$$($(call bridge_verdict,$(BRIDGE_DIR),$$period)); \
		echo "bridge-clock-ratios: $$period ns $$verdict, $$(cat $(BRIDGE_DIR)/$$period.seconds 2>/dev/null || echo ?) s"; \
		[ "$$verdict" = PASS ] || failed=$$((failed + 1)); \
	done; \
	echo "bridge-clock-ratios: $$(( $(words $(BRIDGE_PERIODS)) - failed )) passed, $$failed failed"; \
	least=none; any_failed=0; ratio_failed=0; for period in $(BRIDGE_RATIO_PERIODS); do \
		ratio=$$(awk -v p=$$period 'BEGIN { printf "%.2f", $(BRIDGE_PCLK_NS) / p }'); \
		verdict=$$($(call bridge_verdict,$(BRIDGE_DIR)/first_access,$$period)); \
		echo "bridge-clock-ratios: first access at $$period ns, ratio $$ratio, $$verdict, $$(cat $(BRIDGE_DIR)/first_access/$$period.seconds 2>/dev/null || echo ?) s"; \
		if [ "$$verdict" != PASS ]; then any_failed=1; \
			awk -v r=$$ratio 'BEGIN { exit !(r >= $(BRIDGE_LEAST_RATIO) - 0.005) }' && ratio_failed=$$((ratio_failed + 1)); \
		elif [ $$any_failed -eq 0 ]; then least=$$ratio; fi; \
	done; \
	echo "bridge-clock-ratios: least clk/pclk ratio down to which every period passed: $$least (required: $(BRIDGE_LEAST_RATIO))"; \
	echo "bridge-clock-ratios: $$ratio_failed failed at a ratio of $(BRIDGE_LEAST_RATIO) or more"; \
	[ $$failed -eq 0 ] && [ $$ratio_failed -eq 0 ]

# tests/cases/bridge_reset_unfixed.patch takes the catch of short main resets out of the
# bridge, in a copy of the RTL; the run at 1.00 ns must then fail on cmd_ready.
bridge-clock-ratios-bad:
	@rm -rf $(BRIDGE_BAD_DIR)
	@mkdir -p $(BRIDGE_BAD_DIR)
	@cp -r rtl $(BRIDGE_BAD_DIR)/rtl
	@patch -s -d $(BRIDGE_BAD_DIR) -p1 < tests/cases/bridge_reset_unfixed.patch
	@echo "bridge-clock-ratios-bad: $(BRIDGE_RUN) at 1.00 ns without the catch"
	@taskset -c 0-$$(( $(BENCH_JOBS) - 1 )) $(MAKE) -s --no-print-directory bridge-clock-ratios-bad-run
	@verdict=$$($(call bridge_verdict,$(BRIDGE_BAD_DIR),1.00)); \
	echo "bridge-clock-ratios-bad: 1.00 ns $$verdict, $$(cat $(BRIDGE_BAD_DIR)/1.00.seconds) s"; \
	if [ "$$verdict" = PASS ]; then echo "bridge-clock-ratios-bad: the run passed without the catch"; exit 1; fi; \
	grep -m 1 "ERROR.*cmd_ready rose after an ENABLE write" $(BRIDGE_BAD_DIR)/1.00.log > /dev/null \
		|| { echo "bridge-clock-ratios-bad: the run failed, but not on cmd_ready"; exit 1; }; \
	echo "bridge-clock-ratios-bad: the ENABLE write that spanned a short main reset was caught"

# Seed regression: every bench run of the design at seeds 1 to 8 at both grades' periods, and the main reset
# run at every period of bridge-clock-ratios and every seed. Outside CI.
SEEDS := 1 2 3 4 5 6 7 8
SEED_PERIODS := 1.000 1.111
SEED_TESTS := $(shell python3 -c "import json; print(' '.join(dict.fromkeys(r.split()[0].split('=')[1] for r in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs'])))")
# periods of the bridge run that the runs above do not cover already (1.00 is 1.000)
SEED_MAIN_RESET_PERIODS := $(filter-out 1.00 $(SEED_PERIODS),$(BRIDGE_PERIODS))
SEED_RUNS := $(foreach test,$(SEED_TESTS),$(foreach period,$(SEED_PERIODS),$(foreach seed,$(SEEDS),$(test):$(seed):$(period)))) \
	$(foreach period,$(SEED_MAIN_RESET_PERIODS),$(foreach seed,$(SEEDS),main_reset:$(seed):$(period)))
SEED_JOBS := 8
SEED_TIMEOUT_S := 120
SEED_DIR := $(BENCH_DIR)/seeds
SEED_BAD_DIR := $(BENCH_DIR)/seeds_bad
SEED_BAD_RTL := $(patsubst rtl/%,$(SEED_BAD_DIR)/rtl/%,$(RTL_FILES))
SEED_BAD_RUNS := $(foreach period,$(BRIDGE_PERIODS),$(foreach seed,$(SEEDS),main_reset:$(seed):$(period)))

.PHONY: bench-seeds bench-seeds-bad
bench-seeds: $(BENCH_DIR)/obj/bench
	@PENDING=tb/pending scripts/bench_seeds.sh $(BENCH_DIR)/obj/bench $(SEED_DIR)/runs $(SEED_JOBS) $(SEED_TIMEOUT_S) $(SEED_RUNS)

# The regression must fail on the bridge without its catch of short main resets.
$(SEED_BAD_DIR)/obj/bench: $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) $(DESIGN_JSON) tests/cases/bridge_reset_unfixed.patch
	@rm -rf $(SEED_BAD_DIR)/rtl
	@mkdir -p $(SEED_BAD_DIR)
	@cp -r rtl $(SEED_BAD_DIR)/rtl
	@patch -s -d $(SEED_BAD_DIR) -p1 < tests/cases/bridge_reset_unfixed.patch
	$(call bench_build,$(SEED_BAD_DIR),$(SEED_BAD_RTL))

bench-seeds-bad: $(SEED_BAD_DIR)/obj/bench
	@if scripts/bench_seeds.sh $(SEED_BAD_DIR)/obj/bench $(SEED_BAD_DIR)/runs $(SEED_JOBS) $(SEED_TIMEOUT_S) $(SEED_BAD_RUNS) \
		> $(SEED_BAD_DIR)/seeds.log 2>&1; then \
		tail -1 $(SEED_BAD_DIR)/seeds.log; echo "bench-seeds-bad: every run passed without the catch"; exit 1; fi
	@tail -1 $(SEED_BAD_DIR)/seeds.log
	@grep -q "failed test=main_reset.*cmd_ready rose after an ENABLE write" $(SEED_BAD_DIR)/seeds.log \
		|| { echo "bench-seeds-bad: the regression failed, but on no cmd_ready check"; exit 1; }
	@echo "bench-seeds-bad: $$(grep -c "failed test=main_reset.*cmd_ready rose after an ENABLE write" $(SEED_BAD_DIR)/seeds.log) runs caught the ENABLE write across a short main reset"

# Bench phases against copies of the RTL patched to break the rule that each checks. A check passes only when
# its run fails on the phase's own message; a run that passes, or fails only elsewhere, fails the check.
PHASE_BAD_DIR := $(BENCH_DIR)/phase_bad
PHASE_BAD_CHECKS := drain-main-reset-bad drain-copy-error-early-bad drain-copy-error-held-bad drain-apb-reset-bad \
	reset-edge-bad bridge-reset-bad

drain-main-reset-bad: PHASE_PATCH := drain_hold_kept_in_reset
drain-main-reset-bad: PHASE_RUN := +test=log_drain +seed=1
drain-main-reset-bad: PHASE_MESSAGE := ERROR.*main reset in a log drain: the first command after the main reset

drain-copy-error-early-bad: PHASE_PATCH := copy_error_ends_drain
drain-copy-error-early-bad: PHASE_RUN := +test=copy_errors +seed=1
drain-copy-error-early-bad: PHASE_MESSAGE := ERROR.*in a log drain, then [A-Z]*: ([0-9]* pieces taken on be_ from|no record taken at)

drain-copy-error-held-bad: PHASE_PATCH := copy_error_holds_drain
drain-copy-error-held-bad: PHASE_RUN := +test=copy_errors +seed=1
drain-copy-error-held-bad: PHASE_MESSAGE := ERROR.*in a log drain, then [A-Z]*: no piece taken on be_ in the 32 cycles after the drain ended

drain-apb-reset-bad: PHASE_PATCH := apb_reset_stops_drain
drain-apb-reset-bad: PHASE_RUN := +test=apb_reset +seed=1
drain-apb-reset-bad: PHASE_MESSAGE := ERROR.*APB reset alone in a log drain: ([0-9]* pieces taken on be_ from|no record taken at)

reset-edge-bad: PHASE_PATCH := reset_gate_latched
reset-edge-bad: PHASE_RUN := +test=main_reset +seed=1
reset-edge-bad: PHASE_MESSAGE := ERROR.*rst_n falls on a clk edge at [0-9]* ps:.* still high 10 ps later

bridge-reset-bad: PHASE_PATCH := bridge_reset_2_1
bridge-reset-bad: PHASE_RUN := +test=main_reset +seed=1
bridge-reset-bad: PHASE_MESSAGE := ERROR.*main reset through an access, .*ended OKAY.*expected pslverr

.PHONY: bench-phases-bad $(PHASE_BAD_CHECKS)
bench-phases-bad: $(PHASE_BAD_CHECKS)

$(PHASE_BAD_DIR)/%/obj/bench: tests/cases/%.patch $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) $(DESIGN_JSON)
	@rm -rf $(PHASE_BAD_DIR)/$*/rtl
	@mkdir -p $(PHASE_BAD_DIR)/$*
	@cp -r rtl $(PHASE_BAD_DIR)/$*/rtl
	@patch -s -d $(PHASE_BAD_DIR)/$* -p1 < tests/cases/$*.patch
	$(call bench_build,$(PHASE_BAD_DIR)/$*,$(patsubst rtl/%,$(PHASE_BAD_DIR)/$*/rtl/%,$(RTL_FILES)))

drain-main-reset-bad: $(PHASE_BAD_DIR)/drain_hold_kept_in_reset/obj/bench
drain-copy-error-early-bad: $(PHASE_BAD_DIR)/copy_error_ends_drain/obj/bench
drain-copy-error-held-bad: $(PHASE_BAD_DIR)/copy_error_holds_drain/obj/bench
drain-apb-reset-bad: $(PHASE_BAD_DIR)/apb_reset_stops_drain/obj/bench
reset-edge-bad: $(PHASE_BAD_DIR)/reset_gate_latched/obj/bench
bridge-reset-bad: $(PHASE_BAD_DIR)/bridge_reset_2_1/obj/bench
$(PHASE_BAD_CHECKS):
	@log=$(PHASE_BAD_DIR)/$(PHASE_PATCH)/run.log; \
	echo "$@: $(PHASE_RUN) at $(BENCH_PERIOD_NS) ns with tests/cases/$(PHASE_PATCH).patch"; \
	$(PHASE_BAD_DIR)/$(PHASE_PATCH)/obj/bench +verilator+seed+1 $(PHASE_RUN) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q "^BENCH PASS" $$log; then echo "$@: the run passed on the patched RTL"; exit 1; fi; \
	grep -m 1 -E "$(PHASE_MESSAGE)" $$log || { echo "$@: the run failed, but not on its phase's check:"; \
		grep -m 3 ERROR $$log; exit 1; }; \
	echo "$@: caught"
