SHELL := /bin/bash
PYTHON ?= python3
NUM_THREADS ?= 4
export TMPDIR := /tmp

.PHONY: all test mutants coverage pytest tables cases model ci early signoff bumps buses

all: test

# sign-off's function checks on the RTL and the bench
test:
	signoff run signoff/ldpc_core.toml --only lock,design,bench --out build/signoff/test

mutants:
	signoff run signoff/ldpc_core.toml --only mutants --out build/signoff/mutants

coverage:
	signoff run signoff/ldpc_core.toml --only coverage --out build/signoff/coverage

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
include flow/handoff.mk

# the whole sign-off: every stage to GDS, the sign-off command, the project's own scripts, then the integration views
$(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb flow/write_netlist.tcl
	openroad -no_init -no_splash -exit flow/write_netlist.tcl > $(LOG_DIR)/final_netlist.log 2>&1

# sign-off's feed points under the bumps, from the M9 straps of the power grid
bumps: $(FLOW_BUILD)/4_pdn.odb flow/power/bumps.py
	openroad -python -no_splash -exit flow/power/bumps.py $< signoff/$(DESIGN).bumps.toml

signoff: gds $(FLOW_BUILD)/final.v bumps
	status=0; \
	signoff run signoff/ldpc_core.toml -D build=$(FLOW_BUILD) --out build/signoff/$(notdir $(FLOW_BUILD)) --record \
	  -j $(NUM_THREADS) || status=1; \
	bash tests/xprop/run.sh $(FLOW_BUILD)/final.v || status=1; \
	bash tests/scan/run.sh $(FLOW_BUILD)/final.v || status=1; \
	bash tests/latency/run.sh $(FLOW_BUILD)/final.v || status=1; \
	LAYOUT_DB=$(FLOW_BUILD)/final.odb timeout 1800 openroad -no_init -no_splash -exit $(FLOW_DIR)/checks/check_layout.tcl \
	  || status=1; \
	$(MAKE) buses || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# the bus plan's measured figures, from the routed database and its extracted parasitics
buses: $(FLOW_BUILD)/final.odb
	BUS_DB=$(FLOW_BUILD)/final.odb BUS_SPEF=$(FLOW_BUILD)/final.spef timeout 1800 \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/reports/buses.tcl
