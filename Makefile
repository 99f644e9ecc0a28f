# Barwing-COW build

TOP := barwing_cow
BUILD := build

.PHONY: all help ci signoff own-checks
all: place

help:
	@echo "make bench      testbench runs in the simulator"
	@echo "make sram-gate-bad  the SRAM gate assertion on a late clock enable, which must fire"
	@echo "make model      Murphi models (outside CI)"
	@echo "make synth      synthesis"
	@echo "make place      synthesis, floorplan, power grid, placement"
	@echo "make layout     clock tree, routing, finishing, timing ECO, GDS and picture of layout L7"
	@echo "make eco-source the project copied with the RTL and bench patches of release 1.2"
	@echo "make eco-synth  synthesis of the release 1.2 RTL"
	@echo "make eco-layout the functional ECO on layout L7 and its GDS"
	@echo "make handoff    hand-off views of the released layout"
	@echo "make scan-shift scan shift simulation of the released netlist"
	@echo "make idle-power idle against busy standard-cell power of the released netlist"
	@echo "make mutant-lockstep  surviving mutants beside the RTL (outside CI)"
	@echo "make ci         what CI runs"
	@echo "make signoff    everything to GDS, the whole sign-off run and the own checks"

# the checks that CI runs
ci:
	@scripts/ci.sh

# Sign-off
# The whole sign-off run, then the project's own checks of what it does not measure. Every
# check runs even when one before it fails, and the target fails if any of them did. The layout
# checks read the released layout, with the release 1.2 bench for its power, and the RTL checks
# run in the copy of the project that carries the release 1.2 RTL and bench.
OWN_CHECKS := check-floorplan check-floorplan-bad clock-report area-report backend-checks-bad \
	scan-shift scan-shift-bad idle-power idle-power-bad handoff handoff-bad
RTL_CHECKS := bench-fourstate bench-fourstate-bad sram-gate-bad
ECO_BENCH_FILES = $(addprefix $(ECO_SOURCE)/,model/cow_reference.sv tb/barwing_cow_tb.sv)

# The whole run holds the release bars, so nothing may stand open.
signoff: layout eco-synth eco-layout
	@status=0; signoff run signoff/$(TOP).toml --release || status=1; \
	$(MAKE) -s own-checks CHECK_STAGE=$(LAYOUT_STAGE) || status=1; \
	exit $$status

own-checks: eco-source
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "=== own check: $$check"; \
	  $(MAKE) -s $$check CHECK_STAGE=$(LAYOUT_STAGE) BENCH_FILES="$(ECO_BENCH_FILES)" || failed="$$failed $$check"; \
	done; \
	for check in $(RTL_CHECKS); do \
	  echo "=== own check: $$check, on the release 1.2 RTL"; \
	  $(MAKE) -s -C $(ECO_SOURCE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# The released layout is the functional ECO of release 1.2 on layout L7, and the hand-off, power
# and scan checks read it.
LAYOUT_STAGE := 8_function
override HANDOFF_STAGE := $(LAYOUT_STAGE)
override POWER_STAGE := $(LAYOUT_STAGE)
override SCAN_NETLIST := $(BUILD)/flow/$(LAYOUT_STAGE).v

include tools/tools.mk
include tb/tb.mk
include model/model.mk
include flow/flow.mk
include flow/backend.mk
include tb/scan.mk
include flow/handoff.mk
include power/power.mk
include tests/mutants/mutants.mk
include eco/eco.mk
