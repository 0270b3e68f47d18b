# release 1.0.1: the frozen design's routed block with the M9 straps in pairs, a metal-only ECO
ECO_GRID := $(ECO_BUILD)/grid

.PHONY: eco eco_bumps

# the pair grid on the frozen floorplan, from a patched copy of the power-grid script
$(ECO_GRID)/pdn.tcl: $(FLOW_DIR)/pdn.tcl eco/pdn_pairs.patch
	@mkdir -p $(ECO_GRID)
	patch -s -o - $< eco/pdn_pairs.patch > $@

$(ECO_GRID)/4_pdn.odb: $(FLOW_BUILD)/3_macros.odb $(ECO_GRID)/pdn.tcl $(FLOW_DIR)/pdn_pin_rows.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO_GRID)/reports
	cp $< $(ECO_GRID)/3_macros.odb
	FLOW_BUILD=$(ECO_GRID) REPORT_DIR=$(ECO_GRID)/reports openroad -threads $(NUM_THREADS) -no_init -no_splash -exit \
	  $(ECO_GRID)/pdn.tcl > $(ECO_GRID)/pdn.log 2>&1 || { tail -n 5 $(ECO_GRID)/pdn.log; exit 1; }

$(ECO_BUILD)/final.odb: $(FLOW_BUILD)/final.odb $(ECO_GRID)/4_pdn.odb eco/m9_pairs.tcl
	@mkdir -p $(ECO_BUILD)/logs
	ECO_IN_DB=$< ECO_GRID_DB=$(ECO_GRID)/4_pdn.odb ECO_OUT_DB=$@ openroad -no_init -no_splash -exit eco/m9_pairs.tcl \
	  > $(ECO_BUILD)/logs/m9_pairs.log 2>&1 || { tail -n 5 $(ECO_BUILD)/logs/m9_pairs.log; exit 1; }
	grep '^added:' $(ECO_BUILD)/logs/m9_pairs.log

# what the ECO leaves as it was; check_layout reads the floorplan database beside the final one
ECO_COPIES := $(addprefix $(ECO_BUILD)/,1_synth.v 2_floorplan.odb final.v final.spef)
$(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/final.odb ;
$(ECO_COPIES): $(ECO_BUILD)/%: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/%
	@mkdir -p $(ECO_BUILD)
	cp $(FLOW_BUILD)/$* $@

# the flow's stream-out rule on the ECO's DEF, with its own copy of the turned macro views
ECO_MAKE := $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/final.odb -o $(ECO_BUILD)/final.v
eco: $(ECO_BUILD)/final.odb $(ECO_COPIES)
	$(ECO_MAKE) $(ECO_BUILD)/final.gds

# sign-off's feed points under the bumps, from the pair grid's M9 straps
eco_bumps: $(ECO_GRID)/4_pdn.odb flow/power/bumps.py
	openroad -python -no_splash -exit flow/power/bumps.py $< signoff/$(DESIGN)_eco.bumps.toml
