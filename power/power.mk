# Idle power of the laid-out netlist

POWER_STAGE ?= 7_eco
POWER_LAYOUT ?= $(BUILD)/flow/$(POWER_STAGE)
POWER_DIR := $(BUILD)/power/$(POWER_STAGE)
POWER_SPEF := $(wildcard $(POWER_LAYOUT)_typical.spef)
POWER_JOBS ?= 3
POWER_TIMEOUT_S := 3600
POWER_RUN := +verilator+seed+1 +test=workload +seed=1 +period_ns=$(BENCH_PERIOD_NS)

POWER_SOURCES := scripts/power_trace.vlt $(SIM_MODELS) $(POWER_DIR)/cells.v $(POWER_LAYOUT).v \
	$(filter %_pkg.sv,$(RTL_FILES)) $(BENCH_FILES) scripts/power_windows.cpp
POWER_VERILATOR_FLAGS := --cc --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --prefix Vpower --top-module $(BENCH_TOP) -o power \
	--x-initial unique --x-assign unique --output-groups $(POWER_JOBS) --output-split-cfuncs 1000 \
	--trace-saif --trace-underscore -CFLAGS '-DPOWER_MODEL=Vpower -DPOWER_MODEL_HEADER=\"Vpower.h\"'

.PHONY: idle-power idle-power-bad

# cell models of the netlist
$(POWER_DIR)/cells.v: $(POWER_LAYOUT).v scripts/sim_cells.tcl $(SIM_MODELS)
	@mkdir -p $(@D)
	@tclsh scripts/sim_cells.tcl $< $@ sim

# testbench on the netlist
# The testbench's long process is compiled without optimisation, as in the RTL build.
$(POWER_DIR)/obj/power: $(POWER_SOURCES)
	@echo "idle-power: building the testbench on $(POWER_STAGE).v"
	@rm -rf $(POWER_DIR)/obj
	@start=$$(date +%s); verilator $(POWER_VERILATOR_FLAGS) --Mdir $(POWER_DIR)/obj $(POWER_SOURCES) \
		> $(POWER_DIR)/build.log 2>&1 || { grep -m 20 Error $(POWER_DIR)/build.log; exit 1; }; \
		long=$$(cd $(POWER_DIR)/obj && ls -S Vpower_$(BENCH_TOP)__*.cpp | head -1 | sed 's/\.cpp$$//'); \
		sed -i "/^\t$$long \\\\$$/d" $(POWER_DIR)/obj/Vpower_classes.mk; \
		printf '\nVM_CLASSES_SLOW += %s\n' $$long >> $(POWER_DIR)/obj/Vpower_classes.mk; \
		$(MAKE) -s -C $(POWER_DIR)/obj -f Vpower.mk -j $(POWER_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0 \
		>> $(POWER_DIR)/build.log 2>&1 || { grep -m 20 -i error $(POWER_DIR)/build.log; exit 1; }; \
		echo "idle-power: built in $$(( $$(date +%s) - start )) s"

# Run the workload once to read its windows, then again to record the activity in each.
$(POWER_DIR)/busy.activity $(POWER_DIR)/idle.activity &: $(POWER_DIR)/obj/power scripts/window_activity.py
	@rm -f $(POWER_DIR)/*.saif $(POWER_DIR)/*.activity
	@echo "idle-power: workload run for its windows"
	@timeout $(POWER_TIMEOUT_S) $(POWER_DIR)/obj/power $(POWER_RUN) > $(POWER_DIR)/windows.log 2>&1 \
		&& grep -qx "BENCH PASS" $(POWER_DIR)/windows.log || { grep -E "ERROR|BENCH" $(POWER_DIR)/windows.log | head; \
		echo "idle-power: FAIL, the workload did not pass on $(POWER_STAGE).v"; exit 1; }
	@grep "^FIGURE" $(POWER_DIR)/windows.log
	@figure() { awk -v name=$$1 '$$1 == "FIGURE" && $$2 == name { print $$3 }' $(POWER_DIR)/windows.log; }; \
		busy="$$(figure busy_start_ns):$$(figure busy_end_ns)"; idle="$$(figure idle_start_ns):$$(figure idle_end_ns)"; \
		echo "idle-power: workload run recording busy $$busy ns and idle $$idle ns"; \
		timeout $(POWER_TIMEOUT_S) $(POWER_DIR)/obj/power $(POWER_RUN) +busy_window=$$busy +idle_window=$$idle \
		+saif_prefix=$(POWER_DIR)/activity > $(POWER_DIR)/workload.log 2>&1 \
		&& grep -qx "BENCH PASS" $(POWER_DIR)/workload.log || { grep -E "ERROR|BENCH|power_windows" $(POWER_DIR)/workload.log | head; \
		echo "idle-power: FAIL, the recording run did not pass"; exit 1; }
	@grep "^FIGURE" $(POWER_DIR)/windows.log > $(POWER_DIR)/windows.figures
	@grep "^FIGURE" $(POWER_DIR)/workload.log | cmp -s - $(POWER_DIR)/windows.figures \
		|| { echo "idle-power: FAIL, the two runs differ"; exit 1; }
	@for window in busy idle; do \
		python3 scripts/window_activity.py $(POWER_DIR)/activity_$$window.saif $(POWER_DIR)/activity_$${window}_start.saif \
			TOP/$(BENCH_TOP)/dut clk $(POWER_DIR)/$$window.activity || exit 1; \
	done

# power of both windows
$(POWER_DIR)/figures.tcl: $(POWER_DIR)/busy.activity $(POWER_DIR)/idle.activity scripts/idle_power.tcl \
		$(POWER_LAYOUT).v $(POWER_LAYOUT).def $(POWER_SPEF) constraints/$(TOP)_func.sdc flow/settings.tcl
	@rm -f $@
	@echo "idle-power: power of both windows, log in $(POWER_DIR)/power.log"
	@start=$$(date +%s); BUILD_DIR=$(BUILD) STD_CELL_AREA=$(STD_CELL_AREA) FLOW_THREADS=$(POWER_JOBS) \
		POWER_LAYOUT=$(POWER_LAYOUT) POWER_SPEF=$(POWER_SPEF) POWER_DIR=$(POWER_DIR) \
		timeout $(POWER_TIMEOUT_S) openroad -no_init -no_splash -exit scripts/idle_power.tcl > $(POWER_DIR)/power.log 2>&1 \
		|| { grep -E "FAIL|Error|ERROR" $(POWER_DIR)/power.log | tail -20; echo "idle-power: FAIL, the power run ended early"; exit 1; }; \
		grep "^idle_power:" $(POWER_DIR)/power.log; echo "idle-power: power taken in $$(( $$(date +%s) - start )) s"

idle-power: $(POWER_DIR)/figures.tcl
	@tclsh scripts/idle_power_check.tcl $<

# The check must fail against limits that no layout meets, and on a pending row whose target is met.
idle-power-bad: $(POWER_DIR)/figures.tcl
	@if LIMITS=tests/cases/idle_power_limits_tight.tcl tclsh scripts/idle_power_check.tcl $< > $(POWER_DIR)/check_bad.log 2>&1; then \
		cat $(POWER_DIR)/check_bad.log; echo "idle-power-bad: the check passed on the tight limit"; exit 1; fi
	@grep "FAIL, idle is" $(POWER_DIR)/check_bad.log
	@grep "FAIL, SRAM idle power" $(POWER_DIR)/check_bad.log
	@grep "FAIL, block idle power" $(POWER_DIR)/check_bad.log
	@echo "idle-power-bad: the tight limits were caught"
	@if LIMITS=tests/cases/idle_power_stale_row.tcl tclsh scripts/idle_power_check.tcl $< > $(POWER_DIR)/check_stale.log 2>&1; then \
		cat $(POWER_DIR)/check_stale.log; echo "idle-power-bad: the check passed with a stale pending row"; exit 1; fi
	@grep "but idle_power_ratio is still listed" $(POWER_DIR)/check_stale.log
	@echo "idle-power-bad: the stale pending row was caught"
