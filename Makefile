SHELL := /bin/bash
PYTHON ?= python3
NUM_THREADS ?= 4
export TMPDIR := /tmp

.PHONY: all test mutants coverage pytest tables cases model ci early signoff bumps buses clock_reports eco eco_bumps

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

$(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb flow/write_netlist.tcl
	openroad -no_init -no_splash -exit flow/write_netlist.tcl > $(LOG_DIR)/final_netlist.log 2>&1

# sign-off's feed points under the bumps, from the M9 straps of the power grid
bumps: $(FLOW_BUILD)/4_pdn.odb flow/power/bumps.py
	openroad -python -no_splash -exit flow/power/bumps.py $< signoff/$(DESIGN).bumps.toml

ECO_BUILD := build/$(DESIGN)_eco
ifneq ($(FLOW_BUILD),$(ECO_BUILD))
include eco/eco.mk
endif

# the whole sign-off of release 1.0.1: the frozen design to its final database, the ECO, the sign-off command on
# the ECO's configuration, the project's own scripts, then the integration views
signoff: eco eco_bumps
	status=0; \
	signoff run signoff/$(DESIGN)_eco.toml --out build/signoff/$(DESIGN)_eco --record -j $(NUM_THREADS) || status=1; \
	bash tests/xprop/run.sh $(ECO_BUILD)/final.v || status=1; \
	bash tests/scan/run.sh $(ECO_BUILD)/final.v || status=1; \
	bash tests/latency/run.sh $(ECO_BUILD)/final.v || status=1; \
	LAYOUT_DB=$(ECO_BUILD)/final.odb timeout 1800 openroad -no_init -no_splash -exit $(FLOW_DIR)/checks/check_layout.tcl \
	  || status=1; \
	CHECK_M8_START=$(FLOW_BUILD)/final.odb CHECK_M8_FINAL=$(ECO_BUILD)/final.odb timeout 900 openroad -no_init -no_splash \
	  -exit eco/check_m8.tcl || status=1; \
	$(ECO_MAKE) buses || status=1; \
	$(ECO_MAKE) handoff || status=1; \
	exit $$status

# the bus plan's measured figures, from the routed database and its extracted parasitics
buses: $(FLOW_BUILD)/final.odb $(FLOW_LIBS)
	BUS_DB=$(FLOW_BUILD)/final.odb BUS_SPEF=$(FLOW_BUILD)/final.spef timeout 1800 \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/reports/buses.tcl

# the clock reports of the clock plan on the final database and netlist: cells by kind, runs of single-load
# clock buffers (fails over 3), the share of clock path common to launch and capture on the 100 worst setup
# paths, and each hold buffer's cause; each writes reports/clock_*.txt, and the target fails with any of them
clock_reports: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/final.v
	status=0; \
	$(PYTHON) $(FLOW_DIR)/reports/count_cells.py $(FLOW_BUILD)/final.v > $(REPORT_DIR)/clock_cells.txt || status=1; \
	cat $(REPORT_DIR)/clock_cells.txt; \
	CLOCK_RUNS_DB=$(FLOW_BUILD)/final.odb timeout 1800 openroad -no_init -no_splash -exit \
	  $(FLOW_DIR)/reports/clock_runs.tcl > $(REPORT_DIR)/clock_runs.txt 2>&1 || status=1; \
	tail -n 1 $(REPORT_DIR)/clock_runs.txt; \
	CLOCK_PATHS_DB=$(FLOW_BUILD)/final.odb CLOCK_PATHS_SPEF=$(FLOW_BUILD)/final.spef timeout 3600 openroad -no_init \
	  -no_splash -exit $(FLOW_DIR)/reports/clock_paths.tcl > $(REPORT_DIR)/clock_paths.txt 2>&1 || status=1; \
	tail -n 3 $(REPORT_DIR)/clock_paths.txt; \
	HOLD_CAUSES_DB=$(FLOW_BUILD)/final.odb HOLD_CAUSES_SPEF=$(FLOW_BUILD)/final.spef timeout 3600 openroad -no_init \
	  -no_splash -exit $(FLOW_DIR)/reports/hold_causes.tcl > $(REPORT_DIR)/clock_hold_causes.txt 2>&1 || status=1; \
	grep -A 6 '^  cause' $(REPORT_DIR)/clock_hold_causes.txt; \
	exit $$status
