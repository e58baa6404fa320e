PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := mlse_slice mlse_cluster

.PHONY: all vectors bench-lint test ci early signoff clean-signoff

all: test

# reference model and test cases
vectors:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) -m model.selfcheck

# the checks that run on every landing
test: model-check
	$(SIGNOFF) run signoff/mlse_slice.toml --only lock,design,bench
	$(SIGNOFF) run signoff/mlse_cluster.toml --only lock,design,bench

include flow/flow.mk
