SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
SIGNOFF := signoff run signoff/interp.toml -j $(JOBS)

.PHONY: all ci test model-test bench function early lanes model signoff views clean

all: place

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk

# checks run on every landing
ci: model-test function lanes place early floorplan-check

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function

lanes:
	bash scripts/lanes_sim.sh

early: build/interp/3_place.odb
	$(SIGNOFF) --early build/interp/3_place.odb --out build/signoff/early

# protocol models, outside CI
model:
	bash model/murphi/run.sh

clean:
	rm -rf build/*

# the whole sign-off: every stage to GDS and the views, the command, and
# the project's own checks; SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
# the own checks run even when the command fails, and either failing fails
signoff: $(FLOW_BUILD)/6_final.gds views picture
	status=0; \
	signoff run signoff/interp.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/interp || status=1; \
	$(MAKE) -k checks floorplan-check views-check || status=1; \
	exit $$status
