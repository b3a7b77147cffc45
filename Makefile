SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
SIGNOFF := signoff run signoff/interp.toml -j $(JOBS)
SIGNOFF_ECO1 := signoff run signoff/interp_eco1.toml -j $(JOBS)
SIGNOFF_FAST := signoff run signoff/interp_fast.toml -j $(JOBS)
SIGNOFF_FAST_SPARES := signoff run signoff/interp_fast_spares.toml -j $(JOBS)

.PHONY: all ci ci-checks ci-flow test model-test bench function eco1-function fast-function fast-spares-function early lanes \
  model signoff signoff-release-lane signoff-spares-lane release-builds views clean

all: place

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk
include eco/eco.mk
include mend/mend.mk
include flow/fast.mk

# checks run on every landing, the simulations beside the flow
ci:
	$(MAKE) -j2 ci-checks ci-flow

ci-checks:
	$(MAKE) model-test function eco1-function fast-function fast-spares-function lanes mend-tests

ci-flow:
	$(MAKE) place early floorplan-check

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function

# the ECO's patches apply, and its model tests and bench pass on the
# patched copy
eco1-function: eco1-src
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q tests/test_model.py
	$(SIGNOFF_ECO1) --only lock,design,bench --out build/signoff/eco1_function

# the grade's RTL is release 1.1's, so only its lock is checked here
fast-function: eco1-src
	$(SIGNOFF_FAST) --only lock --out build/signoff/fast_function

fast-spares-function: mend-src
	$(SIGNOFF_FAST_SPARES) --only lock --out build/signoff/fast_spares_function

lanes:
	bash scripts/lanes_sim.sh

early: build/interp/3_place.odb
	$(SIGNOFF) --early build/interp/3_place.odb --out build/signoff/early

# protocol models, outside CI
model:
	bash model/murphi/run.sh

clean:
	rm -rf build/*

# the whole sign-off in two lanes side by side, each at a pinned thread
# count: release 1.0.1 and its ECO to release 1.1 at eight threads, release
# 2.1 at seven. Each lane builds, runs the command on its databases and then
# the own checks, which run even when the command fails. Release 2.0 is not
# built here, since release 2.1 replaces it for tape-out; make fast rebuilds
# it. SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff:
	@mkdir -p build/signoff
	$(MAKE) -j2 -k signoff-release-lane signoff-spares-lane

signoff-release-lane: release-builds
	status=0; \
	signoff run signoff/interp.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/interp > build/signoff/interp.log 2>&1 & release=$$!; \
	signoff run signoff/interp_eco1.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/interp_eco1 > build/signoff/interp_eco1.log 2>&1 & eco=$$!; \
	wait $$release || status=1; \
	wait $$eco || status=1; \
	cat build/signoff/interp.log build/signoff/interp_eco1.log; \
	$(MAKE) -k checks floorplan-check views-check || status=1; \
	$(MAKE) -k eco1-checks || status=1; \
	exit $$status

signoff-spares-lane: fast-spares
	status=0; \
	signoff run signoff/interp_fast_spares.toml -j 7 $(SIGNOFF_FLAGS) --out build/signoff/interp_fast_spares || status=1; \
	$(MAKE) -k fast-spares-checks mend-tests || status=1; \
	exit $$status

release-builds: $(FLOW_BUILD)/6_final.gds views picture eco1
