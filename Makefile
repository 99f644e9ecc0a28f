# Barwing-COW build

TOP := barwing_cow
BUILD := build

.PHONY: all help ci signoff own-checks
all: place

help:
	@echo "make bench      testbench runs in the simulator"
	@echo "make sram-gate-bad  the SRAM gate assertion on a late clock enable, which must fire"
	@echo "make bridge-clock-ratios  the main reset run at twelve main clock periods, and the least clock ratio for the first access after a main reset"
	@echo "make bridge-clock-ratios-bad  the same run at 1.00 ns without the bridge's reset catch, which must fail"
	@echo "make bench-seeds  every bench run at seeds 1 to 8 at 1.000 and 1.111 ns, and the main reset run at twelve periods (outside CI)"
	@echo "make bench-seeds-bad  the main reset runs without the bridge's reset catch, which must fail"
	@echo "make bench-phases-bad  the six checks below, each a bench run on RTL patched to break one rule, which must fail"
	@echo "make drain-main-reset-bad  log_drain with a drain hold that a main reset keeps"
	@echo "make drain-copy-error-early-bad  copy_errors with a drain that a copy error ends early"
	@echo "make drain-copy-error-held-bad  copy_errors with a drain that a stopped copy keeps up"
	@echo "make drain-apb-reset-bad  apb_reset with a drain hold that an APB reset drops"
	@echo "make reset-edge-bad  main_reset with output gates that hold while clk is high"
	@echo "make bridge-reset-bad  main_reset on the release 2.1 bridge, whose answers a main reset clears"
	@echo "make model      Murphi models (outside CI)"
	@echo "make synth      synthesis"
	@echo "make place      synthesis, floorplan, power grid, placement"
	@echo "make layout     clock tree, routing, finishing, ECO, GDS and picture"
	@echo "make handoff    hand-off views of the ECO layout"
	@echo "make scan-shift scan shift simulation of the ECO netlist"
	@echo "make idle-power idle against busy standard-cell power of the ECO netlist"
	@echo "make mutant-lockstep  surviving mutants beside the RTL (outside CI)"
	@echo "make ci         what CI runs"
	@echo "make signoff    everything to GDS, the whole sign-off run and the own checks"

# the checks that CI runs
ci:
	@scripts/ci.sh

# Sign-off
# The whole sign-off run, then the project's own checks of what it does not measure. Every
# check runs even when one before it fails, and the target fails if any of them did. The layout
# checks read the layout and the RTL checks the RTL and bench.
OWN_CHECKS := check-floorplan check-floorplan-bad clock-report area-report backend-checks-bad \
	scan-shift scan-shift-bad idle-power idle-power-bad handoff handoff-bad
RTL_CHECKS := bench-fourstate bench-fourstate-bad sram-gate-bad bridge-clock-ratios bridge-clock-ratios-bad \
	bench-seeds bench-seeds-bad drain-main-reset-bad drain-copy-error-early-bad drain-copy-error-held-bad drain-apb-reset-bad \
	reset-edge-bad bridge-reset-bad

# The whole run holds the release bars, so nothing may stand open.
# Both configurations judge the same layout: the 1 GHz grade, then 900 MHz.
SIGNOFF_CONFIGS := signoff/$(TOP)_1ghz.toml signoff/$(TOP).toml
signoff: layout
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
	  signoff run $$config --release || status=1; \
	done; \
	$(MAKE) -s own-checks || status=1; \
	exit $$status

own-checks:
	@failed=""; for check in $(OWN_CHECKS) $(RTL_CHECKS); do \
	  echo "=== own check: $$check"; \
	  $(MAKE) -s $$check CHECK_STAGE=7_eco || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"


include tools/tools.mk
include tb/tb.mk
include model/model.mk
include flow/flow.mk
include flow/backend.mk
include tb/scan.mk
include flow/handoff.mk
include power/power.mk
include tests/mutants/mutants.mk
