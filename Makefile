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
	$(MAKE) -j 3 bist-result router-report bist-crossing signoff-inputs-check ci-function-mlse_slice ci-function-mlse_cluster ci-flow

ci: test

FUNCTION_CHECKS := lock,design,bench,coverage,mutants

ci-function-mlse_slice:
	$(SIGNOFF) run signoff/mlse_slice.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/mlse_slice.function

ci-function-mlse_cluster:
	$(SIGNOFF) run signoff/mlse_cluster.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/mlse_cluster.function

ci-flow: ci-place early-mlse_slice early-mlse_cluster ci-check-floorplan

early-mlse_slice: ci-place
	$(SIGNOFF) run signoff/mlse_slice.toml --early $(BUILD_ROOT)/mlse_slice/3_1_global.odb --out build/signoff/mlse_slice.early

early-mlse_cluster: $(BUILD_ROOT)/mlse_cluster/eco_synth/synth.v
	$(SIGNOFF) run signoff/mlse_cluster.toml --early $(BUILD_ROOT)/mlse_cluster/eco_synth/synth.v --out build/signoff/mlse_cluster.early

ci-check-floorplan: ci-place
	LEVEL=mlse_slice OUT_DIR=$(BUILD_ROOT)/mlse_slice ODB=$(BUILD_ROOT)/mlse_slice/3_1_global.odb \
	  openroad -exit -no_init scripts/check_floorplan.tcl

# every level from a clean checkout to GDS and its views, then sign-off of
# both levels and the project's own checks; every part runs, and the target
# fails if any of them failed. The own checks run side by side after the
# sign-off, whose cluster run alone needs up to 24 GB.
CHECK_JOBS ?= 3
OWN_CHECKS := check-final-mlse_slice check-final-mlse_cluster reset-x bist-result bist-crossing late-words vt-mix scan-shift power flat-timing \
  flat-timing-shift clock-tree-mlse_slice clock-tree-mlse_cluster stripe-tracks bist-final

# every build file that the sign-off configurations name (the netlist that
# each final netlist is proved equal to, the start and final databases, the
# GDS and the slice's views), listed by scripts/signoff_inputs.py, so that
# make signoff builds each one before sign-off reads it; a configuration
# that can't be read stops make
SIGNOFF_TOMLS ?= signoff/mlse_slice.toml signoff/mlse_cluster.toml
SIGNOFF_INPUTS := $(shell $(PYTHON) scripts/signoff_inputs.py --build-root $(BUILD_ROOT) $(SIGNOFF_TOMLS))
ifneq ($(.SHELLSTATUS),0)
$(error scripts/signoff_inputs.py could not list the build files of $(SIGNOFF_TOMLS))
endif

.PHONY: signoff-inputs
signoff-inputs: handoff $(SIGNOFF_INPUTS)

signoff: signoff-inputs
	@status=0; \
	$(MAKE) bump-sources || status=1; \
	git diff --exit-code signoff/mlse_cluster.bumps.toml || { echo "signoff: the committed feed points differ from the database"; status=1; }; \
	$(SIGNOFF) run signoff/mlse_slice.toml -j $(SIGNOFF_CORES) || status=1; \
	$(SIGNOFF) run signoff/mlse_cluster.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) -k -j $(CHECK_JOBS) $(OWN_CHECKS) || { echo "signoff: an own check failed"; status=1; }; \
	exit $$status

# floorplan and scan check on the final databases
check-final-%: $(BUILD_ROOT)/%/6_final.odb
	LEVEL=$* OUT_DIR=$(BUILD_ROOT)/$* ODB=$< openroad -exit -no_init scripts/check_floorplan.tcl

include flow/flow.mk

# the project's own checks, one fragment each
include $(sort $(wildcard scripts/*.mk))
