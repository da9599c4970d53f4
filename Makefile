# NTFF accumulator: build, test and sign-off targets
SHELL := /bin/bash
ROOT := $(abspath .)
PYTHON ?= python3
JOBS ?= 4

.PHONY: help test model bench mutants latency early signoff clean

help:
	@echo "targets: test model bench mutants latency early part-place top-place check-floorplan signoff"

# reference model and project scripts
test:
	$(PYTHON) -m pytest -q tests

model:
	$(MAKE) -C model model

# sign-off's function checks on the RTL
bench:
	signoff run signoff/ntff_top.toml --only lock,design,bench --out build/signoff/bench -j $(JOBS)

mutants:
	signoff run signoff/ntff_top.toml --only lock,design,bench,mutants --out build/signoff/mutants -j $(JOBS)

latency:
	bash scripts/latency.sh

-include flow/ntff_part.mk
-include flow/ntff_top.mk

clean:
	rm -rf build/*
