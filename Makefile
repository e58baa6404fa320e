PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
BUILD_ROOT ?= build

.PHONY: all vectors model-check test ci ci-function-mlse_slice ci-function-mlse_cluster ci-flow \
  early-mlse_slice early-mlse_cluster ci-check-floorplan signoff

all: test

# reference model and test cases
vectors:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) -m model.selfcheck

# the checks that run on every landing: model, function checks of both
# levels, the slice through global placement, early sign-off and the
# floorplan check, with the function checks beside the flow
test: model-check
	$(MAKE) -j 3 ci-function-mlse_slice ci-function-mlse_cluster ci-flow

ci: test

FUNCTION_CHECKS := lock,design,bench,coverage,mutants

ci-function-mlse_slice:
	$(SIGNOFF) run signoff/mlse_slice.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/mlse_slice.function

ci-function-mlse_cluster:
	$(SIGNOFF) run signoff/mlse_cluster.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/mlse_cluster.function

ci-flow: ci-place early-mlse_slice early-mlse_cluster ci-check-floorplan

early-mlse_slice: ci-place
	$(SIGNOFF) run signoff/mlse_slice.toml --early $(BUILD_ROOT)/mlse_slice/3_1_global.odb --out build/signoff/mlse_slice.early

early-mlse_cluster: $(BUILD_ROOT)/mlse_cluster/synth.v
	$(SIGNOFF) run signoff/mlse_cluster.toml --early $(BUILD_ROOT)/mlse_cluster/synth.v --out build/signoff/mlse_cluster.early

ci-check-floorplan: ci-place
	LEVEL=mlse_slice OUT_DIR=$(BUILD_ROOT)/mlse_slice ODB=$(BUILD_ROOT)/mlse_slice/3_1_global.odb \
	  openroad -exit -no_init scripts/check_floorplan.tcl

# every level from a clean checkout to its databases, then sign-off
signoff: place
	$(SIGNOFF) run signoff/mlse_slice.toml
	$(SIGNOFF) run signoff/mlse_cluster.toml

include flow/flow.mk

# the project's own checks, one fragment each
include $(sort $(wildcard scripts/*.mk))
