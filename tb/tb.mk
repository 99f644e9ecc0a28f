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
