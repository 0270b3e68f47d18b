SHELL := /bin/bash
PYTHON ?= python3
NUM_THREADS ?= 4
export TMPDIR := /tmp

.PHONY: all test mutants pytest tables cases model ci early signoff

all: test

# sign-off's function checks on the RTL and the bench
test:
	signoff run signoff/ldpc_core.toml --only lock,design,bench --out build/signoff/test

mutants:
	signoff run signoff/ldpc_core.toml --only mutants --out build/signoff/mutants

pytest:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# generated tables and bench cases, committed with their generators
tables:
	$(PYTHON) mapping/map_schedule.py

cases:
	$(PYTHON) model/make_cases.py

# Murphi models of the posterior memory's ordering, outside CI
model:
	bash model/murphi/run_models.sh

include flow/flow.mk
-include flow/route.mk
