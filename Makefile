# Barwing-COW build

TOP := barwing_cow
BUILD := build

.PHONY: all help
all: place

help:
	@echo "make bench      testbench runs in the simulator"
	@echo "make model      Murphi models (outside CI)"
	@echo "make synth      synthesis"
	@echo "make place      synthesis, floorplan, power grid, placement"
	@echo "make ci         what CI runs"

include tools/tools.mk
include tb/tb.mk
include model/model.mk
include flow/flow.mk
include flow/backend.mk
