SHELL       := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
NUM_CORES   ?= 8
FLOW        := $(MAKE) --no-print-directory -f flow/Makefile NUM_CORES=$(NUM_CORES)

.PHONY: ci function model designs lane top views early floorplan-check

# CI
# The test command: function, flow through placement, early sign-off and the floorplan check.
ci:
	NUM_CORES=$(NUM_CORES) scripts/ci.sh

function:
	signoff run signoff/rxp_top.toml --only lock,design,bench --out build/signoff/rxp_top.function

designs:
	python3 scripts/design_json.py

# PROTOCOL MODELS
# The Murphi models run outside CI.
model:
	model/murphi/run_models.sh

# PHYSICAL FLOW
lane:
	$(FLOW) rxp_lane-place

views:
	$(FLOW) rxp_lane-views

top:
	$(FLOW) rxp_top-place

early: lane
	signoff run signoff/rxp_lane.toml --early build/flow/rxp_lane/7_place.odb --out build/signoff/rxp_lane.early
	$(FLOW) rxp_top-synth
	signoff run signoff/rxp_top.toml --early build/flow/rxp_top/1_synth.v --out build/signoff/rxp_top.early
