# Barwing-COW build

TOP := barwing_cow
BUILD := build

.PHONY: all help ci
all: place

help:
	@echo "make bench      testbench runs in the simulator"
	@echo "make model      Murphi models (outside CI)"
	@echo "make synth      synthesis"
	@echo "make place      synthesis, floorplan, power grid, placement"
	@echo "make layout     clock tree, routing, finishing, ECO, GDS and picture"
	@echo "make handoff    hand-off views of the ECO layout"
	@echo "make scan-shift scan shift simulation of the ECO netlist"
	@echo "make ci         what CI runs"

# the checks that CI runs
ci:
	@scripts/ci.sh

include tools/tools.mk
include tb/tb.mk
include model/model.mk
include flow/flow.mk
include flow/backend.mk
include tb/scan.mk
include flow/handoff.mk
