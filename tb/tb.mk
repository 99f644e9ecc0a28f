# Testbench runs

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := barwing_cow_tb
BENCH_PERIOD_NS := 1.111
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
$(BENCH_DIR)/obj/bench: $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) $(DESIGN_JSON)
	@echo "bench: building $(BENCH_TOP)"
	@rm -rf $(BENCH_DIR)/obj
	@mkdir -p $(BENCH_DIR)
	@verilator $(VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/obj $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
		> $(BENCH_DIR)/build.log 2>&1 || { grep -m 20 Error $(BENCH_DIR)/build.log; exit 1; }
	@long=$$(cd $(BENCH_DIR)/obj && ls -S Vbench_$(BENCH_TOP)__*.cpp | head -1 | sed 's/\.cpp$$//'); \
		sed -i "/^\t$$long \\\\$$/d" $(BENCH_DIR)/obj/Vbench_classes.mk; \
		printf '\nVM_CLASSES_SLOW += %s\n' $$long >> $(BENCH_DIR)/obj/Vbench_classes.mk
	@$(MAKE) -s -C $(BENCH_DIR)/obj -f Vbench.mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0 \
		>> $(BENCH_DIR)/build.log 2>&1 || { grep -m 20 -i error $(BENCH_DIR)/build.log; exit 1; }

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
