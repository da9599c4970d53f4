# NTFF accumulator: build, test and sign-off targets
SHELL := /bin/bash
ROOT := $(abspath .)
PYTHON ?= python3
JOBS ?= 4

.PHONY: help ci test model bench mutants latency xprop bridge markers bench-bounds scan-sim pictures clean

help:
	@echo "targets: ci test model bench mutants latency xprop bridge part-place part-check-floorplan part-early"
	@echo "         top-part-views top-place top-check-floorplan top-early pictures"
	@echo "         signoff release-part release-top spare-check pin-check start-check start-digests"

# reference model and project scripts
test:
	$(PYTHON) -m pytest -q tests

model:
	$(MAKE) -C model model

# sign-off's function checks on the RTL
bench:
	signoff run signoff/ntff_top.toml --only lock,design,bench --out build/signoff/bench -j $(JOBS)

# coverage counts from the RTL freeze on
mutants:
	signoff run signoff/ntff_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/mutants -j $(JOBS)

# What CI runs on every landing: model tests, the testbench with coverage and mutants, the four-state
# reset check, the bridge's APB reset check, both levels placed with their early constraint checks,
# and the floorplan checks with their planted faults.
ci: test mutants xprop bridge markers bench-bounds part-place part-check-floorplan part-check-floorplan-bad part-early top-part-views top-place top-check-floorplan top-check-floorplan-bad top-early

latency:
	bash scripts/latency.sh

# four-state reset check in Icarus, and the same with a flop that has lost its reset
xprop:
	bash scripts/xprop.sh
	! bash scripts/xprop.sh --fault tests/cases/apb_ready_without_reset.patch > build/xprop_fault.log 2>&1
	grep -q "XPROP FAIL" build/xprop_fault.log

# APB reset against a write in flight at the bridge, and the same with the request words reset by presetn
bridge:
	bash scripts/bridge_sim.sh
	! bash scripts/bridge_sim.sh --fault tests/cases/apb_request_reset.patch > build/bridge_fault.log 2>&1
	grep -q "^FAIL: case" build/bridge_fault.log

# scan shift through every chain of the latest layout netlists, and once through a cut chain
scan-sim:
	bash scripts/scan_sim.sh
	! bash scripts/scan_sim.sh --level part --fault --work build/scan_sim_fault > build/scan_sim_fault.log 2>&1
	grep -q "FAIL" build/scan_sim_fault.log

# the testbench's limits on step cycles and idle readout latency, each failing once on a lowered limit
bench-bounds:
	bash tests/bench_bounds.sh

# step marker spacing at every partition against the phasor unit's rotation time
markers:
	bash scripts/markers.sh

# layout pictures for the run records
pictures:
	openroad -python -exit -no_splash scripts/layout_picture.py $(PART_RESULTS)/3_place.odb build/ntff_part_place.png
	openroad -python -exit -no_splash scripts/layout_picture.py $(TOP_RESULTS)/3_place.odb build/ntff_top_place.png 1200

-include flow/ntff_part.mk
-include flow/ntff_top.mk
-include flow/checks.mk
-include flow/handoff.mk

clean:
	rm -rf build/*
