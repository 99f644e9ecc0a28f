# Scan shift simulation

SCAN_DIR := $(BUILD)/scan
SCAN_NETLIST ?= $(BUILD)/flow/7_eco.v
SCAN_ENV := SCAN_CORES=8-11 SCAN_JOBS=4 SCAN_SEED=1
SCAN_BAD_CHAIN := 3

.PHONY: scan-shift scan-shift-bad

scan-shift:
	@$(SCAN_ENV) scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_DIR)/$(notdir $(basename $(SCAN_NETLIST)))

# The check must fail on two broken copies of the netlist: one whose chain no longer traces
# (two scan inputs exchanged), and one that traces but does not shift (one scan enable tied low).
scan-shift-bad:
	@mkdir -p $(SCAN_DIR)/bad_swap $(SCAN_DIR)/bad_enable
	@python3 tests/cases/break_chain.py $(SCAN_NETLIST) $(SCAN_DIR)/bad_swap/broken.v --chain $(SCAN_BAD_CHAIN) --fault swap
	@if $(SCAN_ENV) scripts/scan_shift.sh $(SCAN_DIR)/bad_swap/broken.v $(SCAN_DIR)/bad_swap > $(SCAN_DIR)/bad_swap/check.log 2>&1; then \
		cat $(SCAN_DIR)/bad_swap/check.log; echo "scan-shift-bad: the check passed exchanged scan inputs"; exit 1; fi
	@grep -E "ERROR|FAIL" $(SCAN_DIR)/bad_swap/check.log
	@grep -q "ERROR [0-9]* scan flip-flops are on no chain" $(SCAN_DIR)/bad_swap/check.log
	@python3 tests/cases/break_chain.py $(SCAN_NETLIST) $(SCAN_DIR)/bad_enable/broken.v --chain $(SCAN_BAD_CHAIN) --fault enable
	@if $(SCAN_ENV) scripts/scan_shift.sh $(SCAN_DIR)/bad_enable/broken.v $(SCAN_DIR)/bad_enable > $(SCAN_DIR)/bad_enable/check.log 2>&1; then \
		cat $(SCAN_DIR)/bad_enable/check.log; echo "scan-shift-bad: the check passed a scan enable tied low"; exit 1; fi
	@grep -E "FAIL" $(SCAN_DIR)/bad_enable/check.log
	@grep -q "^SCAN chain  *$(SCAN_BAD_CHAIN) .* FAIL$$" $(SCAN_DIR)/bad_enable/check.log
	@test "$$(grep -c '^SCAN chain .* PASS$$' $(SCAN_DIR)/bad_enable/check.log)" -eq 15
	@echo "scan-shift-bad: both broken chains were caught"
